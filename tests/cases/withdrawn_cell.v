// ============================================================================
// withdrawn_cell.v
// Mapped two-bit adder that uses withdrawn adder cells
// ============================================================================

module adder2 (a, b, sum);
  input  [1:0] a;
  input  [1:0] b;
  output [2:0] sum;

  wire carry;
  wire carry_n;
  wire sum0_n;
  wire sum1_n;
  wire sum2_n;

  HAxp5_ASAP7_75t_R u_half (
    .A(a[0]),
    .B(b[0]),
    .CON(carry_n),
    .SN(sum0_n)
  );

  INVx1_ASAP7_75t_R u_sum0 (
    .A(sum0_n),
    .Y(sum[0])
  );

  INVx1_ASAP7_75t_R u_carry (
    .A(carry_n),
    .Y(carry)
  );

  FAx1_ASAP7_75t_R u_full (
    .A(a[1]),
    .B(b[1]),
    .CI(carry),
    .CON(sum2_n),
    .SN(sum1_n)
  );

  INVx1_ASAP7_75t_R u_sum1 (
    .A(sum1_n),
    .Y(sum[1])
  );

  INVx1_ASAP7_75t_R u_sum2 (
    .A(sum2_n),
    .Y(sum[2])
  );

endmodule

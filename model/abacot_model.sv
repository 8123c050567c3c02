// ============================================================================
// abacot_model.sv
// Reference model of the tile's results
// ============================================================================

package abacot_model;

  // ---------------------------------------------------------------------------
  // Types and codes
  // ---------------------------------------------------------------------------
  typedef logic [63:0] element_t;
  typedef logic [95:0] packet_t;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  localparam logic [1:0] KIND_MULTIPLY = 2'd0;
  localparam logic [1:0] KIND_MERGE    = 2'd1;
  localparam logic [1:0] KIND_ADD      = 2'd2;
  localparam logic [1:0] KIND_EMUL     = 2'd3;

  localparam logic [1:0] SEMIRING_PLUS_TIMES = 2'd0;
  localparam logic [1:0] SEMIRING_MIN_PLUS   = 2'd1;
  localparam logic [1:0] SEMIRING_OR_AND     = 2'd2;

  localparam logic [1:0] FORMAT_COO    = 2'd0;
  localparam logic [1:0] FORMAT_CSR    = 2'd1;
  localparam logic [1:0] FORMAT_REMOTE = 2'd2;

  localparam int RUN_CUT     = 21;
  localparam int SEGMENT     = 16;

  typedef enum int {
    PACKET_GOOD      = 0,
    PACKET_CORRECTED = 1,
    PACKET_DROP_ECC  = 2
  } packet_check_t;

  // ---------------------------------------------------------------------------
  // FP32 helpers
  // ---------------------------------------------------------------------------
  function automatic bit fp32_is_nan(logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  endfunction

  function automatic bit fp32_is_inf(logic [31:0] x);
    return x[30:0] == 31'h7F80_0000;
  endfunction

  // Zero or subnormal, both taken as zero
  function automatic bit fp32_is_zero(logic [31:0] x);
    return x[30:23] == 8'd0;
  endfunction

  function automatic logic [31:0] fp32_flush(logic [31:0] x);
    if (x[30:23] == 8'd0) begin
      return {x[31], 31'd0};
    end
    return x;
  endfunction

  // Rounds magnitude * 2^scale to 24 bits, nearest even, exponent unbounded.
  // Bits below the kept precision must already be jammed into bit 0.
  function automatic logic [31:0] fp32_round(bit sign, logic [127:0] magnitude, int scale);
    int          msb;
    int          shift;
    int          exponent;
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;

    if (magnitude == 128'd0) begin
      return {sign, 31'd0};
    end

    msb = 127;
    while (!magnitude[msb]) begin
      msb--;
    end

    shift = msb - 23;
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude & ((128'd1 << shift) - 128'd1);
      half = 128'd1 << (shift - 1);
      if ((rest > half) || ((rest == half) && kept[0])) begin
        kept = kept + 128'd1;
      end
      if (kept[24]) begin
        kept  = kept >> 1;
        shift = shift + 1;
      end
    end else begin
      kept = magnitude << (-shift);
    end

    // kept is in [2^23, 2^24), so the value is 1.f * 2^(scale + shift + 23)
    exponent = scale + shift + 150;
    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, exponent[7:0], kept[22:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // FP32 add, multiply, minimum
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic [31:0]  larger;
    logic [31:0]  smaller;
    logic [127:0] larger_mag;
    logic [127:0] smaller_mag;
    logic [127:0] shifted;
    logic [127:0] sum;
    int           distance;

    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_NAN;
    end
    a = fp32_flush(a);
    b = fp32_flush(b);

    // Infinities and zeros
    if (fp32_is_inf(a) && fp32_is_inf(b)) begin
      return (a[31] == b[31]) ? a : FP32_NAN;
    end
    if (fp32_is_inf(a)) begin
      return a;
    end
    if (fp32_is_inf(b)) begin
      return b;
    end
    if (fp32_is_zero(a) && fp32_is_zero(b)) begin
      return (a[31] && b[31]) ? 32'h8000_0000 : 32'h0000_0000;
    end
    if (fp32_is_zero(a)) begin
      return b;
    end
    if (fp32_is_zero(b)) begin
      return a;
    end

    // Align the smaller magnitude, 40 guard bits with sticky jam
    if (a[30:0] >= b[30:0]) begin
      larger   = a;
      smaller = b;
    end else begin
      larger   = b;
      smaller = a;
    end
    distance  = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_mag   = {104'd1, larger[22:0]} << 40;
    smaller_mag = {104'd1, smaller[22:0]} << 40;
    if (distance >= 100) begin
      shifted = 128'd1;
    end else begin
      shifted = smaller_mag >> distance;
      if ((smaller_mag & ((128'd1 << distance) - 128'd1)) != 128'd0) begin
        shifted[0] = 1'b1;
      end
    end

    if (larger[31] == smaller[31]) begin
      sum = larger_mag + shifted;
    end else begin
      sum = larger_mag - shifted;
    end

    // Exact cancellation gives +0
    if (sum == 128'd0) begin
      return 32'h0000_0000;
    end
    return fp32_round(larger[31], sum, int'(larger[30:23]) - 190);
  endfunction

  function automatic logic [31:0] fp32_mul(logic [31:0] a, logic [31:0] b);
    bit           sign;
    logic [127:0] product;

    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_NAN;
    end
    a    = fp32_flush(a);
    b    = fp32_flush(b);
    sign = a[31] ^ b[31];

    if ((fp32_is_inf(a) && fp32_is_zero(b)) || (fp32_is_zero(a) && fp32_is_inf(b))) begin
      return FP32_NAN;
    end
    if (fp32_is_inf(a) || fp32_is_inf(b)) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (fp32_is_zero(a) || fp32_is_zero(b)) begin
      return {sign, 31'd0};
    end

    product = 128'({1'b1, a[22:0]}) * 128'({1'b1, b[22:0]});
    return fp32_round(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  // Total order key, -0 below +0
  function automatic logic [31:0] fp32_order(logic [31:0] x);
    return x[31] ? ~x : (x ^ 32'h8000_0000);
  endfunction

  function automatic logic [31:0] fp32_min(logic [31:0] a, logic [31:0] b);
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_NAN;
    end
    a = fp32_flush(a);
    b = fp32_flush(b);
    return (fp32_order(a) <= fp32_order(b)) ? a : b;
  endfunction

  // ---------------------------------------------------------------------------
  // Semirings
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] semiring_multiply(logic [1:0] semiring, logic [31:0] a, logic [31:0] b);
    case (semiring)
      SEMIRING_PLUS_TIMES: return fp32_mul(a, b);
      SEMIRING_MIN_PLUS:   return fp32_add(a, b);
      default:             return a & b;
    endcase
  endfunction

  // Values of one key in arrival order. Plus-times keeps three partial sums,
  // element n going to sum n mod 3, and ends with (s0 + s1) + s2.
  function automatic logic [31:0] semiring_combine(logic [1:0] semiring, logic [31:0] values[$]);
    logic [31:0] partial [3];
    logic [31:0] result;

    if (values.size() == 1) begin
      return values[0];
    end

    case (semiring)
      SEMIRING_PLUS_TIMES: begin
        foreach (values[n]) begin
          if (n < 3) begin
            partial[n] = values[n];
          end else begin
            partial[n % 3] = fp32_add(partial[n % 3], values[n]);
          end
        end
        result = fp32_add(partial[0], partial[1]);
        if (values.size() >= 3) begin
          result = fp32_add(result, partial[2]);
        end
      end
      SEMIRING_MIN_PLUS: begin
        result = values[0];
        for (int n = 1; n < values.size(); n++) begin
          result = fp32_min(result, values[n]);
        end
      end
      default: begin
        result = 32'd0;
        foreach (values[n]) begin
          result = result | values[n];
        end
      end
    endcase
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED code of the packets
  // ---------------------------------------------------------------------------
  function automatic bit is_power_of_two(int x);
    return (x > 0) && ((x & (x - 1)) == 0);
  endfunction

  // Code position of data bit n: 3, 5, 6, 7, 9 and so on
  function automatic int secded_position(int n);
    int position;
    int count;
    position = 3;
    count    = 0;
    forever begin
      if (!is_power_of_two(position)) begin
        if (count == n) begin
          return position;
        end
        count++;
      end
      position++;
    end
  endfunction

  function automatic logic [6:0] secded_hamming(logic [71:0] data);
    logic [6:0] check;
    int         position;
    check    = 7'd0;
    position = 3;
    for (int n = 0; n < 72; n++) begin
      while (is_power_of_two(position)) begin
        position++;
      end
      if (data[n]) begin
        check = check ^ position[6:0];
      end
      position++;
    end
    return check;
  endfunction

  function automatic logic [7:0] secded_check(logic [71:0] data);
    logic [6:0] check;
    check = secded_hamming(data);
    return {(^data) ^ (^check), check};
  endfunction

  function automatic packet_t packet_encode(element_t element, logic [5:0] dest, logic [1:0] packet_priority);
    logic [71:0] data;
    data = {packet_priority, dest, element};
    return {16'd0, secded_check(data), data};
  endfunction

  // Checks bits [79:0] and returns the corrected data bits
  function automatic packet_check_t secded_decode(logic [79:0] code, output logic [71:0] data);
    logic [6:0] syndrome;
    bit         parity;
    data     = code[71:0];
    syndrome = code[78:72] ^ secded_hamming(code[71:0]);
    parity   = ^code;

    if (!parity) begin
      return (syndrome == 7'd0) ? PACKET_GOOD : PACKET_DROP_ECC;
    end
    if ((syndrome == 7'd0) || is_power_of_two(int'(syndrome))) begin
      return PACKET_CORRECTED;
    end
    if (int'(syndrome) > 79) begin
      return PACKET_DROP_ECC;
    end
    for (int n = 0; n < 72; n++) begin
      if (secded_position(n) == int'(syndrome)) begin
        data[n] = ~data[n];
      end
    end
    return PACKET_CORRECTED;
  endfunction

  // ---------------------------------------------------------------------------
  // Elements
  // ---------------------------------------------------------------------------
  function automatic element_t make_element(int row, int col, logic [31:0] value);
    return {row[15:0], col[15:0], value};
  endfunction

  function automatic logic [31:0] element_key(element_t e);
    return e[63:32];
  endfunction

  // ---------------------------------------------------------------------------
  // Sparse memory, 8-byte words
  // ---------------------------------------------------------------------------
  class model_memory;
    logic [63:0] words [longint unsigned];

    function logic [63:0] unwritten(longint unsigned address);
      return 64'hBAD0_0000_0000_0000 | 64'(address[39:3]);
    endfunction

    function logic [63:0] read64(longint unsigned address);
      longint unsigned index;
      index = address >> 3;
      if (words.exists(index)) begin
        return words[index];
      end
      return unwritten(address & ~longint'(7));
    endfunction

    function void write64(longint unsigned address, logic [63:0] data);
      words[address >> 3] = data;
    endfunction

    function void write_bytes(longint unsigned address, logic [63:0] data, logic [7:0] strobe);
      logic [63:0] word;
      word = read64(address);
      for (int b = 0; b < 8; b++) begin
        if (strobe[b]) begin
          word[8*b +: 8] = data[8*b +: 8];
        end
      end
      words[address >> 3] = word;
    endfunction

    function logic [31:0] read32(longint unsigned address);
      logic [63:0] word;
      word = read64(address);
      return address[2] ? word[63:32] : word[31:0];
    endfunction

    function void write32(longint unsigned address, logic [31:0] data);
      write_bytes(address & ~longint'(7), {data, data}, address[2] ? 8'hF0 : 8'h0F);
    endfunction

    function logic [7:0] read8(longint unsigned address);
      logic [63:0] word;
      word = read64(address);
      return word[8*address[2:0] +: 8];
    endfunction

    function void write8(longint unsigned address, logic [7:0] data);
      write_bytes(address & ~longint'(7), {8{data}}, 8'd1 << address[2:0]);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------
  class descriptor;
    logic [1:0]  kind;
    logic [1:0]  semiring;
    logic [1:0]  format;
    logic [5:0]  dest;
    logic [1:0]  packet_priority;
    bit          fixed;
    bit          reserved;
    logic [15:0] rows;
    logic [31:0] a_addr;
    logic [31:0] a_count;
    logic [31:0] b_addr;
    logic [31:0] b_count;
    logic [31:0] out_addr;
    logic [31:0] aux_addr;
    logic [31:0] word7;

    function new();
      kind     = KIND_MULTIPLY;
      semiring = SEMIRING_PLUS_TIMES;
      format   = FORMAT_COO;
      dest     = 6'd0;
      packet_priority = 2'd0;
      fixed    = 1'b0;
      reserved = 1'b0;
      rows     = 16'd0;
      a_addr   = 32'd0;
      a_count  = 32'd0;
      b_addr   = 32'd0;
      b_count  = 32'd0;
      out_addr = 32'd0;
      aux_addr = 32'd0;
      word7    = 32'd0;
    endfunction

    function logic [31:0] word(int n);
      case (n)
        0:       return {rows, reserved, fixed, packet_priority, dest, format, semiring, kind};
        1:       return a_addr;
        2:       return a_count;
        3:       return b_addr;
        4:       return b_count;
        5:       return out_addr;
        6:       return aux_addr;
        default: return word7;
      endcase
    endfunction

    function string describe();
      string kinds [4] = '{"MULTIPLY", "MERGE", "ADD", "EMUL"};
      return $sformatf("%s sr=%0d fmt=%0d fixed=%0d a=%h/%0d b=%h/%0d out=%h aux=%h rows=%0d",
                       kinds[kind], semiring, format, fixed, a_addr, a_count, b_addr, b_count,
                       out_addr, aux_addr, rows);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Expected outcome of one descriptor
  // ---------------------------------------------------------------------------
  class expected_result;
    bit          failed;
    element_t    elements[$];
    logic [63:0] run_table[$];
    logic [31:0] row_pointers[$];
    packet_t     packets[$];
    int unsigned sorter_elements;
    int unsigned last_elements;
    int unsigned last_runs;

    function new();
      failed          = 1'b0;
      sorter_elements = 0;
      last_elements   = 0;
      last_runs       = 0;
    endfunction
  endclass

  // One sorted input run
  class model_run;
    element_t elements[$];
  endclass

  // ---------------------------------------------------------------------------
  // Reference of the descriptor kinds
  // ---------------------------------------------------------------------------
  class abacot_reference;
    int ways;

    function new(int sorter_ways = 16);
      ways = sorter_ways;
    endfunction

    // Combinations and alignments that fail at once
    function bit is_invalid(descriptor d);
      bit uses_b;
      bit uses_out;

      if ((d.semiring == 2'd3) || (d.format == 2'd3)) begin
        return 1'b1;
      end
      if ((d.format == FORMAT_REMOTE) && (d.kind != KIND_MULTIPLY)) begin
        return 1'b1;
      end
      if ((d.format == FORMAT_CSR) && (d.kind == KIND_MULTIPLY)) begin
        return 1'b1;
      end
      if (d.fixed && ((d.kind != KIND_MERGE) || (d.b_count == 32'd0))) begin
        return 1'b1;
      end

      uses_b   = !((d.kind == KIND_MERGE) && d.fixed);
      uses_out = (d.format != FORMAT_REMOTE);
      if (d.a_addr[2:0] != 3'd0) begin
        return 1'b1;
      end
      if (uses_b && (d.b_addr[2:0] != 3'd0)) begin
        return 1'b1;
      end
      if (uses_out && (d.out_addr[2:0] != 3'd0)) begin
        return 1'b1;
      end
      if ((d.format == FORMAT_COO) && (d.aux_addr[2:0] != 3'd0)) begin
        return 1'b1;
      end
      if ((d.format == FORMAT_CSR) && (d.aux_addr[1:0] != 2'd0)) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function longint unsigned address(logic [7:0] base_hi, logic [31:0] base, longint unsigned offset);
      logic [31:0] low;
      low = base + 32'(offset);
      return {24'd0, base_hi, low};
    endfunction

    function void read_array(model_memory memory, logic [7:0] base_hi, logic [31:0] base,
                             longint unsigned first, longint unsigned count, ref element_t elements[$]);
      elements.delete();
      for (longint unsigned n = 0; n < count; n++) begin
        elements.push_back(memory.read64(address(base_hi, base, 8 * (first + n))));
      end
    endfunction

    // Merges one group of runs. Equal keys combine in run order, and within
    // a run in element order.
    function void merge_group(logic [1:0] semiring, model_run runs[$], bit keys_in_both,
                              ref element_t result[$]);
      longint unsigned order[$];
      element_t        flat[$];
      int              source[$];
      logic [31:0]     values[$];
      int              n;
      int              m;

      foreach (runs[r]) begin
        foreach (runs[r].elements[e]) begin
          order.push_back({element_key(runs[r].elements[e]), 32'(flat.size())});
          flat.push_back(runs[r].elements[e]);
          source.push_back(r);
        end
      end
      order.sort();

      n = 0;
      while (n < order.size()) begin
        logic [31:0] key;
        key = order[n][63:32];
        m   = n;
        while ((m < order.size()) && (order[m][63:32] == key)) begin
          m++;
        end

        if (keys_in_both) begin
          int first_a;
          int first_b;
          first_a = -1;
          first_b = -1;
          for (int x = n; x < m; x++) begin
            int index;
            index = int'(order[x][31:0]);
            if ((source[index] == 0) && (first_a < 0)) begin
              first_a = index;
            end
            if ((source[index] == 1) && (first_b < 0)) begin
              first_b = index;
            end
          end
          if ((first_a >= 0) && (first_b >= 0)) begin
            result.push_back({key, semiring_multiply(semiring, flat[first_a][31:0], flat[first_b][31:0])});
          end
        end else begin
          values.delete();
          for (int x = n; x < m; x++) begin
            element_t e;
            e = flat[order[x][31:0]];
            values.push_back(e[31:0]);
          end
          result.push_back({key, semiring_combine(semiring, values)});
        end
        n = m;
      end
    endfunction

    // Runs n * ways to n * ways + ways - 1 form group n
    function void merge_runs(logic [1:0] semiring, model_run runs[$], expected_result r);
      model_run group[$];
      element_t merged[$];
      int       start;

      start = 0;
      for (int g = 0; g < runs.size(); g += ways) begin
        group.delete();
        for (int w = 0; (w < ways) && (g + w < runs.size()); w++) begin
          group.push_back(runs[g + w]);
        end
        merged.delete();
        merge_group(semiring, group, 1'b0, merged);
        if (merged.size() > 0) begin
          r.run_table.push_back({32'(merged.size()), 32'(start)});
          start += merged.size();
          foreach (merged[e]) begin
            r.elements.push_back(merged[e]);
          end
        end
      end
    endfunction

    // Products of MULTIPLY in the order of generation, with the runs cut at 21
    function void multiply_products(descriptor d, element_t a[$], element_t b[$],
                                    ref element_t products[$], ref model_run runs[$]);
      int a_index;
      int b_index;
      a_index = 0;
      b_index = 0;
      products.delete();
      runs.delete();

      while ((a_index < a.size()) && (b_index < b.size())) begin
        logic [15:0] a_inner;
        logic [15:0] b_inner;
        int          a_end;
        int          b_end;
        a_inner = a[a_index][47:32];
        b_inner = b[b_index][63:48];

        // Inner index joins A's column with B's row
        a_end = a_index;
        while ((a_end < a.size()) && (a[a_end][47:32] == a_inner)) begin
          a_end++;
        end
        b_end = b_index;
        while ((b_end < b.size()) && (b[b_end][63:48] == b_inner)) begin
          b_end++;
        end

        if (a_inner == b_inner) begin
          for (int segment = b_index; segment < b_end; segment += SEGMENT) begin
            model_run run;
            run = null;
            for (int i = a_index; i < a_end; i++) begin
              for (int j = segment; (j < segment + SEGMENT) && (j < b_end); j++) begin
                element_t product;
                product = {a[i][63:48], b[j][47:32], semiring_multiply(d.semiring, a[i][31:0], b[j][31:0])};
                products.push_back(product);
                if ((run == null) || (run.elements.size() == RUN_CUT)) begin
                  run = new();
                  runs.push_back(run);
                end
                run.elements.push_back(product);
              end
            end
          end
        end

        if (a_inner <= b_inner) begin
          a_index = a_end;
        end
        if (b_inner <= a_inner) begin
          b_index = b_end;
        end
      end
    endfunction

    function expected_result execute(descriptor d, model_memory memory, logic [7:0] base_hi);
      expected_result r;
      element_t       a[$];
      element_t       b[$];
      element_t       products[$];
      model_run       runs[$];
      model_run       run;

      r = new();
      if (is_invalid(d)) begin
        r.failed = 1'b1;
        return r;
      end

      case (d.kind)
        KIND_MULTIPLY: begin
          read_array(memory, base_hi, d.a_addr, 0, d.a_count, a);
          read_array(memory, base_hi, d.b_addr, 0, d.b_count, b);
          multiply_products(d, a, b, products, runs);
          if (d.format == FORMAT_REMOTE) begin
            foreach (products[n]) begin
              r.packets.push_back(packet_encode(products[n], d.dest, d.packet_priority));
            end
          end else begin
            r.sorter_elements = products.size();
            merge_runs(d.semiring, runs, r);
          end
        end

        KIND_MERGE: begin
          if (d.fixed) begin
            for (longint unsigned start = 0; start < d.a_count; start += d.b_count) begin
              longint unsigned length;
              length = d.a_count - start;
              if (length > d.b_count) begin
                length = d.b_count;
              end
              run = new();
              read_array(memory, base_hi, d.a_addr, start, length, run.elements);
              runs.push_back(run);
            end
          end else begin
            for (longint unsigned n = 0; n < d.a_count; n++) begin
              logic [63:0] entry;
              entry = memory.read64(address(base_hi, d.b_addr, 8 * n));
              run   = new();
              read_array(memory, base_hi, d.a_addr, entry[31:0], entry[63:32], run.elements);
              runs.push_back(run);
            end
          end
          foreach (runs[n]) begin
            r.sorter_elements += runs[n].elements.size();
          end
          merge_runs(d.semiring, runs, r);
        end

        default: begin
          model_run pair[$];
          element_t merged[$];
          run = new();
          read_array(memory, base_hi, d.a_addr, 0, d.a_count, run.elements);
          pair.push_back(run);
          run = new();
          read_array(memory, base_hi, d.b_addr, 0, d.b_count, run.elements);
          pair.push_back(run);
          r.sorter_elements = d.a_count + d.b_count;
          merge_group(d.semiring, pair, d.kind == KIND_EMUL, merged);
          if (merged.size() > 0) begin
            r.run_table.push_back({32'(merged.size()), 32'd0});
          end
          r.elements = merged;
        end
      endcase

      // CSR keeps row pointers in place of the run table
      if (d.format == FORMAT_CSR) begin
        r.run_table.delete();
        for (int row = 0; row <= int'(d.rows); row++) begin
          int below;
          below = 0;
          foreach (r.elements[e]) begin
            if (int'(r.elements[e][63:48]) < row) begin
              below++;
            end
          end
          r.row_pointers.push_back(32'(below));
        end
      end

      r.last_elements = (d.format == FORMAT_REMOTE) ? r.packets.size() : r.elements.size();
      r.last_runs     = r.run_table.size();
      return r;
    endfunction

    // Writes the expected image into a memory
    function void apply(descriptor d, expected_result r, model_memory memory, logic [7:0] base_hi);
      if (r.failed || (d.format == FORMAT_REMOTE)) begin
        return;
      end
      foreach (r.elements[n]) begin
        memory.write64(address(base_hi, d.out_addr, 8 * n), r.elements[n]);
      end
      foreach (r.run_table[n]) begin
        memory.write64(address(base_hi, d.aux_addr, 8 * n), r.run_table[n]);
      end
      foreach (r.row_pointers[n]) begin
        memory.write32(address(base_hi, d.aux_addr, 4 * n), r.row_pointers[n]);
      end
    endfunction
  endclass

endpackage

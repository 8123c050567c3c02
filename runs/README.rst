..
   ============================================================================
   README.rst
   Runs table of the abacot-smt tile
   ============================================================================

==========
Runs table
==========

Every run that decided something is listed in the following table, with its
record. Slack figures are at the slow corner with 5% OCV and 30 ps setup
uncertainty, in ps, for clk_core. Stages not reached are marked with a dash.

==========================  ===========  ======  =====  ======  ========  =====  =============  ==========================
Run                         Stage        WNS     TNS    Hold    Overflow  DRC    Cell area um2  Record
==========================  ===========  ======  =====  ======  ========  =====  =============  ==========================
Synthesis, 16 ways          synthesis    -265    n/a    n/a     n/a       n/a    17,221         first_synthesis.rst
Synthesis, 12 ways          synthesis    n/a     n/a    n/a     n/a       n/a    n/a            first_synthesis.rst
Placement, 12 ways          placement    +47.6   0      n/a     n/a       n/a    19,438         placement_12_ways.rst
First route, no skew bound  global rte   n/a     n/a    n/a     892       n/a    n/a            first_route.rst
Routed, ea924cc             ECO          +43.4   0      +6.2    5         0      20,916         first_route.rst
Routed at freeze, 0c238c6   ECO          +37.8   0      +5.4    17        0      20,896         first_route.rst
==========================  ===========  ======  =====  ======  ========  =====  =============  ==========================

Synthesis slack is the synthesis tool's own estimate with ideal clocks and
fan-out wires, before any repair. Placement area is the design area that the
placement stage reports, macros included. After the clock tree, slack is
with propagated clocks, and after routing on extracted parasitics read back
from the SPEF; hold is the worst of the slow and fast corners. Overflow
counts gcell edges after global routing, and DRC the router's violations.

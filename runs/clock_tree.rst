First clock tree
================

Three runs of the clock-tree stage on the repaired placement of flow6 (commit 7574343, 8 threads), each stopped
after its tree was read, because each showed a fault of the stage rather than of the design.

Run 1: the stock tree
---------------------

``clock_tree_synthesis`` with BUFx4, BUFx8 and BUFx12f (LVT), an M5 wire estimate and the SRAM clock pins held out
gave a mean register arrival of 437.5 ps. The 15 clock gates with more than 96 sinks (up to 1,532, in the line
buffers) had gated branches four levels deep, and the tree balanced every other sink to them, so each gate's clock
pin stood far ahead of the registers that launch its enable::

   Clock clk
    513.96 source latency reset_line_b$_DFF_P_/CLK ^
   -208.02 target latency u_line_b.u_gate.u_icg/CLK ^
    325.71 setup skew

The SRAM taps landed only 5 to 20 ps ahead of the registers, because the tap buffer and its wire were taken as
25 ps. The stage also read the constraints before the tree was built, so the port budgets counted from an ideal
clock edge, which showed a hold miss of 500.7 ps at every input and sent the repair after port paths that are not
short.

Fixes: every clock gate of more than 96 sinks is split by location into copies of at most 64 sinks (15 gates into
171 more copies); each SRAM tap is chosen again from the measured delay, over three rounds, and kept once it is
within 15 ps of the 60 ps lead; the repair moves to a stage of its own (``flow/clock_repair.tcl``), which reads
the constraints with the tree built.

Run 2: split gates
------------------

The mean register arrival fell to 374.4 ps (both corners loaded), and the gated and ungated registers arrive
within 378 to 470 ps (slow corner, midway between early and late: gated mean 417 ps, ungated 439 ps). The gating
check still loses the depth of a gated branch (setup skew 239.7 ps, at ``u_expand.u_gate_shared_window``). The
SRAM clock pins came 45.2 to 105.3 ps ahead of the registers, and 58 branch buffers were moved below the north
strip.

With the constraints read on the tree, the setup WNS was −263.6 ps at the enable of a weight write-port slot gate,
with 1,908 failing endpoints, and the hold WNS −114.0 ps with 1,965 endpoints, nearly all of them shift paths from
one flop's QN to the next SI between registers on different branches.

Run 3: repair
-------------

``repair_timing -setup -repair_tns 100`` with both corners loaded had not finished its first pass after 45 minutes
and was stopped. The stage now repairs hold first, since its buffers take room that routing must see, and then
gives setup one bounded pass (20% of the failing endpoints, 600 iterations); the rest is left to the ECO stage after
routing.

Not checked in these runs: the clock slew at the typical corner (the limit is 60 ps at register clock pins) and
the skew after routing.

P18 and T19: the top on the partitions' routed views
====================================================

With the views of the routed tracker (R14) and the routed slice (R13), the
top was synthesized, placed and given its clock tree (commit aa3365a). This
is the first top run on views written from routed partitions with their
clock trees inside.

Placement (P18) read -348.1 ps of setup at SS (TNS -5,756.8 ps) and +7.1 ps
of hold, with 5,401 cells (2.6% SLVT). Every failing path enters a slice at a
store port, the same path that fails inside the slice (run R13):

::

   Startpoint: st3_beat[209] (input port clocked by clk)
   Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
   -348.1   slack (VIOLATED)

The tree (T19) took the partitions' insertion delay from their views and
clocked the top's own registers late to match it. Right after the tree:

::

   Clock clk
     706.8 source latency u_config_copy.core_ready$_SDFF_PN0_/CLK ^
    -241.3 target latency u_slice3/clk ^
     481.8 setup skew
   worst slack max -615.9
   worst slack min -77.9

The ``hclk`` tree of the register block had 67.9 ps of setup skew. Repair
after the tree was still running when this pass closed, so the top has no
repaired tree, routing, GDS or views yet. The top's registers at 706.8 ps
against a slice pin at 241.3 ps say that the tree builder balanced them to
the slice's deepest registers and not to its mean; the specification's plan
is to balance the top by flat timing instead, which waits for a clean slice.

T11: slice clock tree
=====================

The first clock trees of ``psu_slice`` were built on the placement of run G10
(commit aea3f8f), with the chains stitched and the SRAM clock pins taken off
the tree builder and hung on the register tree afterwards. Four trees were
tried, each judged right after the tree and after repair. Figures are at the
slow corner for setup and the fast corner for hold.

Of the slice's 7,975 flops, 7,636 sit behind 12 clock gates of about 600
flops each, and only 339 are free. The stock tree put each gate near the
root and built a subtree of three or four levels behind it:

::

   Clock net "u_output.head_clk" has 592 sinks.
   Clock net "u_crossbar.match_clk" has 850 sinks.
     415.8 source latency u_staging.queue_empty$_SDFF_PN1_/CLK ^
    -129.8 target latency u_output.g_ring[2].u_entry_gate.u_icg/CLK ^
     311.0 setup skew

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS after the tree (ps)
     - Hold WNS after the tree (ps)
     - Hold endpoints
     - Hold buffers
     - Result
   * - 1. stock, one gate per register
     - -166.9
     - -168.3
     - 6,711
     - 6,543
     - stopped, RSZ-0060 at the 20% buffer limit
   * - 2. gates cloned to 24 flops, SRAM pin on the nearest leaf net
     - -268.0
     - -154.1
     - 5,720
     - 6,736
     - stopped, RSZ-0060
   * - 3. as 2, SRAM pin on its own leaf buffer, no insertion delay
     - -266.9
     - -90.2
     - 4,975
     - 6,715
     - stopped, RSZ-0060
   * - 4. trees from the clock ports only, gates cloned to 16 flops
       (ICGx4), free flops behind a leaf buffer, 40% buffer limit
     - -218.0
     - -55.3
     - 4,178
     - 5,606
     - setup -135.3, hold -1.7 after repair; routed as R13

In tree 2 the SRAM clock pin hung on a leaf net 125.1 ps of wire away from
its buffer, so the SRAMs were clocked 210 ps after the flops that write them
(hold -154.1 at ``wd_in``). A buffer of its own beside each SRAM clock pin,
driven from the leaf's parent net, removed that. In tree 3 each clone still
got a two-level subtree of BUFx24 for 24 flops, and without insertion delay
the gated flops stood 100 ps behind the free ones. Tree 4 builds no subtree
behind a gate, so a gated flop is one gate delay (52 ps at SS) behind its
leaf.

Tree 4 is what the flow now builds. Its clock skew is still 190.9 ps (122.3
to 313.2 ps of latency), because the free flops on nets other than the leaf
nets got no buffer (30 leaf buffers were added). The worst setup paths after
repair are the store inputs, where three hold buffers of 50 to 64 ps each sit
in front of a port register that the tree clocks 47 ps before the mean:

::

   Startpoint: in_beat[209] (input port clocked by clk)
   Endpoint: u_intake.port_beat[209]$_DFF_P_
     54.6 1036.8 ^ hold13091/Y (BUFx2_ASAP7_75t_R)
     63.9 1100.6 ^ hold8430/Y (BUFx2_ASAP7_75t_R)
     56.2 1206.2 ^ hold8431/Y (BUFx2_ASAP7_75t_R)
   -135.3   slack (VIOLATED)

The clones' test enables were left on the ``scan_en`` leaf of their original
gate, which then drove up to 40 loads at a slew of 1,976 ps. ``repair_design``
leaves that net alone under case analysis, so the flow now builds a buffer
tree on it after cloning; run R13 was routed before that change.

The tracker (run T12) has two clock gates only, cloned to ten. With tree 3
its setup was +1.7 ps and hold +7.5 ps after repair, and the worst gating
check lost 146.5 ps to the gate standing early in the tree (167.1 ps against
288.6 ps at the enable's register). It was routed as R14 with that tree.

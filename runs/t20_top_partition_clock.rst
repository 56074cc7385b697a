T20: the top's clock to its partitions
======================================

Run T19 put the partition pins on one tree with the top's registers, and the
tree builder clocked the top's registers 465 ps after the slice pins, past the
slice's own registers. T20 rebuilt the top's tree on the same placement and
the same partition views (slice R13, tracker R14) in four trials, each a full
clock-tree stage (flow of commit 7f7cdeb for the last).

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition pins
     - Balance
     - Result
   * - 1
     - on a net of their own behind a buffer at the clock port, built by the
       tree builder
     - none
     - repair before the tree cloned that buffer, and the tree builder then
       skipped the whole ``clk`` net (CTS-0105), so the top's registers got
       no tree
   * - 2
     - each behind a buffer at its pin on the port's net, the wire buffered
       by the tree builder's own repair
     - slow corner, target moving with each group
     - the target ratcheted up by a buffer delay a step and did not converge
       in 16 steps
   * - 3
     - as 2
     - slow corner, fixed target
     - balanced at SS, but at FF the slice pins were early and the slice
       registers 41 ps later than the top's: hold -54.5 ps from ``st1_beat``
       into ``u_slice1``, and 359 hold buffers on the store ports found no row
   * - 4
     - as 2, the port's wire rebuffered every 50 um with LVT buffers only
     - sum of SS late and FF early arrival, fixed target
     - 4 delay buffers in front of the top's tree, 4 in front of ``u_slice2``
       and ``u_slice3``, 1 in front of ``u_tracker``

Trial 4, from ``reports/partition_clocks.txt`` (sums of the SS and FF
arrivals in ps, registers meaning the pin plus the view's insertion delay):

::

   target 832.9
   step 0: top registers 693.2, u_slice0 pin 423.3 registers 832.3, ... u_slice2 pin 256.7 registers 665.7, ... u_tracker pin 380.5 registers 757.4
   step 4: top registers 849.6, u_slice0 pin 423.3 registers 832.3, ... u_slice2 pin 425.1 registers 834.1, ... u_tracker pin 441.6 registers 818.6

The store and acknowledgment port nets abut the partition pins, so in the
last trial they are held from repair (2,672 nets), and their hold stays with
the partitions' port budgets. Hold repair after the tree then took 27
buffers, against 3,318 in trial 3's run with the 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - T19
     - T20, trial 4
   * - Top register latency at SS
     - 706.8 ps
     - 590.5 ps
   * - Setup WNS at SS after repair
     - -614.7 ps
     - -456.3 ps (TNS -39,773.7 ps)
   * - Hold WNS at FF after repair
     - +10.2 ps (1,459 buffers)
     - -42.3 ps (TNS -8,233.7 ps, 27 buffers)

Every remaining hold miss is a store port into ``u_slice0`` or ``u_slice1``
or a register block input: at FF the slice's registers still stand about 28
ps after the top's, and the slice's view asks 156.7 ps of hold after its pin.
The slice must take a hold window on its store inputs in its own port budget
for these to close. The setup misses are the slice's store inputs of run R13,
whose internal paths miss by 402.5 ps.

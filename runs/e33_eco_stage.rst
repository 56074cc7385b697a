E33: ECO on the routed databases, from trials to a flow stage
==============================================================

The misses that the routed tracker and top leave (the tracker's setup into
the armed table, S24; the top's slew on routed wires, S31) want a repair on
extracted parasitics and a reroute of only what the repair touched. The ECO
stage (``flow/eco.sh``, ``flow/eco.tcl``) runs for a level with ECO settings
(``flow/LEVEL/eco.tcl``), after the routing stage, and the final stage then
starts from its database. It:

* extracts the routed database in a session of its own and reads the SPEF
  back at each corner, as the final stage does;
* repairs what the level's settings name (electrical, setup with a margin,
  hold), inside an incremental global route;
* legalizes the new and resized cells with every other cell locked;
* destroys the wires of every net on a new, resized or moved cell, ends the
  incremental global route, places fill and routes detailed.

The stage came out of five attempts, on the tracker of R34 (four threads
unless named):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Start
     - Outcome
   * - 1, scratch
     - the final database and its SPEF
     - 16 threshold swaps, estimated +0.06 ps; 53 nets routed again, router
       clean in 19 min 2 s; setup 0.0 ps and hold +4.1 ps after extraction
   * - 2, stage
     - the routed database, extracted in the same session
     - setup read -18.7 ps and hold -7.1 ps before any edit, against
       sign-off's -26.5 and +4.3; the repair crashed in
       ``Resizer::stitchTrees`` (buffer removal)
   * - 3, stage
     - as 2, nets named as instances renamed first, no buffer removal
     - setup -26.5 ps before and +5.1 ps estimated after (34 cells resized,
       one buffer); 104 nets to route, but the router reported 1,339 nets
       broken (``checkConnectivity``) and stopped
   * - 4, stage (eight threads)
     - as 3, with the extraction in a session of its own
     - router clean after five iterations (345, 22, 19, 1, 0) in 10 min
       5 s; setup +4.6 ps and hold +4.4 ps after extraction (the flow's
       final report and sign-off run S38)

Attempt 2 read different slack because SPEF gives no parasitics back to a
net whose name is also an instance's, which the flow's buffer trees produce
and the final stage renames. Attempt 3's broken nets came from extraction,
which drops the router's patch wires from the database it runs in (as the
sign-off tool's notes on routing say of ``extract_parasitics``); attempt 1 had
read a SPEF extracted elsewhere.

A scratch trial of the top (on R34's routed top, electrical and setup) found
the 146 slew violations of S31 on 49 nets, inserted 54 buffers and resized one
cell, and for setup resized 77 cells (24 up, 53 to a faster threshold) and
swapped pins on 10 (120 cells, 375 nets to route again, setup unchanged at -261.4
ps since the worst paths end inside the slices); its router stood at 2,932
violations after the first iteration when it was stopped, because the top was
to be rebuilt on the tracker's new views (R37).

A scratch trial of the slice (R25's routed database, electrical repair only,
with ``scan_en``'s case lifted, three threads) found 144 nets over the slew
limit (the ``scan_en`` tree among them, S26's 718 pins), inserted 135 buffers
and resized eight cells: 143 cells and 263 nets to route again. The router
went 7,657, 1,195, 912, 446, 270, 164, 111, 87, 61, 61, 37, 12, 12 in 13
iterations over about an hour, and was stopped there to free the cores for
the top's sign-off run. So an electrical ECO of the slice routes nearly
clean in its congested core, but no slice ECO is in the flow yet.

Design review
=============

The plan was reviewed before design work against the requirements alone. Each row below is a fault shown with a
concrete case, the fix now in doc/specification.rst or doc/interface.rst, and the test or run that covers it. Rows 1
to 11 come from the first review, rows 12 to 16 from a second reading of the fixed plan, and rows 17 to 23 from a
review of the changed clock plan (cloned gates, own trees below the taps), worked on the database of its first clock
tree stage at placement estimates. Rows 24 to 28 come from a reading of the release 1.1 plan against the
requirements and the release 1.0 records. Rows 29 to 33 come from a reading of the release 1.2 plan (spare cells
and a metal-only ECO) against the requirements, the interface specification, the decoder, the bench and the release
1.1 records. Testbench runs are named as in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - ``rst_noc_n`` alone in mid-traffic, with the core 2 beats read and the NoC side 5 written. The write pointer
       falls from Gray 0111 to 0000 while the core samples it, so the core can take beats that were never written, and
       a false ``rlast`` retires a fill that is never fetched again. ``rst_core_n`` alone does the same to the request
       FIFO.
     - serious
     - The FIFO pointers are kept off the domain resets and cleared by a handshake. Neither side resumes until both
       pointers read zero.
     - ``core_reset``, ``noc_reset`` (pointer two or more Gray bits from zero, access in the first cycle after reset)
   * - 2
     - With the platform's bar on ``*xp*`` cells lifted, the frozen design may use any of the eighteen xp33 functions
       (AOI222xp33, OAI333xp33 and others) that exist in no other size, and NOR2xp33 grows from 0.216 um to 0.324 um
       as NOR2xp67. The ECO could then not reach zero barred cells by swapping in place.
     - serious
     - The bar stays, except for the HB delay cells, and flip-flops are LVT. The ECO still counts and swaps any barred
       cell, and its main work is timing under the heavier wires.
     - barred-cell count script on the frozen and ECO databases, seen to fail once on a database with one barred cell
       (not written yet, since the ECO comes after the freeze)
   * - 3
     - A surface flip completed during line 2045 governs line 0 of the next frame, but write-behind had already issued
       that frame's row-0 bursts from line 2045 with the old base, so lines 0 and 1 show the old surface. A layer
       enabled at a frame start had no rows yet and always set ``late_line``.
     - serious
     - Frame-level settings follow the same k+2 rule, and the next frame's fills start at line 2046, which still leaves
       two line times.
     - ``frame`` (a surface flip and a layer enable during line 2045 and during line 2046)
   * - 4
     - Gaze x = 1272 gives x0 = 1016, and an inset burst from byte 4,064 to 4,575 crosses a 4 KiB page, which AXI4
       forbids. Split at the page, a line needs 20 inset bursts, above the cap of 16 then planned.
     - serious
     - Bursts are cut at every 512-byte boundary. Up to 24 bursts are in flight, 8 of them periphery, and the inset
       landing is derived again at 1.33 us.
     - ``inset_page``, with the memory model's check that no burst crosses 4 KiB
   * - 5
     - ``rst_core_n`` after word 1 of a 4-word descriptor. The sender still holds word 2, which the decoder takes as a
       header, and payload words are parsed as headers from then on.
     - serious
     - ``cmd_last`` frames packets, words are dropped up to the next ``cmd_last``, and a packet that fails its checks
       writes nothing (refined in row 12).
     - ``commands``, ``core_reset``
   * - 6
     - The pipeline table ran over cycles 0 to 13, which with the pin register is 14 edges from the SRAM read to
       ``pix_data``, right at the limit, and 15 if the FIFO reads through a register.
     - serious
     - Edges are counted from the SRAM read edge to the ``pix_data`` register. The last over stage sits at the east end,
       and an empty output FIFO writes straight into the ``pix_data`` register, which gives 13.
     - pipeline depth assertion
   * - 7
     - Gaze at (1024, 1024), line 1001. Inset row 1003 (whose half is still being read) and periphery row 502 share the
       earliest deadline. Issuing by deadline alone waits on the inset burst, so the periphery fill gets one line
       instead of two, and line 1003 starts late on every odd line inside the inset.
     - serious
     - The earliest deadline is chosen only among bursts whose destination words are free.
     - ``workload`` with the inset on screen, ``line_cycles`` at most 2,048
   * - 8
     - A hand-built H-tree with an ICG on every bank left the gated branches about 84 ps apart at 72 gates, over the
       80 ps skew limit before the 40 ps SRAM offset. The far northeast sink reached about 365 ps of insertion against
       350, and the north taps fell on SRAMs.
     - serious
     - Taps in the south band and channels, the stock tree below them with gated and free sinks together, large banks
       with few gates, flip-flop spread held to 40 ps, and a budget of 30 + 80 + 40 + 160 = 310 ps.
     - routed database clock script (insertion and skew over every clk_core sink, SRAM pins included): 326.2 ps and
       77.3 ps on route-1 after its ECO, 301.4 ps and 51.7 ps on route-2
   * - 9
     - At about 2 W/mm2, with one feed point per bump every 50 um, the drop scales from 2.7% at 1.6 W/mm2 to about
       3.4%. Without M7 straps, M8 reached the M5 and M6 straps only where it crossed them.
     - serious
     - M7 straps are added, and each 16 um bump pad feeds the M9 straps under its whole footprint, which scales to
       about 1.6%. Pad size and pitch go in the integration notes.
     - signoff ir check, with the pads as feed points: VDD 1.86% (13.0 mV), VSS 1.34% (9.4 mV) on the database of
       the pinned outline, with the locked 3.0 mW added to each SRAM's Liberty power (run signoff-3)
   * - 10
     - Line 0 after ``run`` or a reset always waits for its fill, so the sticky ``late_line`` is always set and carries
       no information.
     - minor
     - The first line after ``run`` or a reset is exempt (refined in row 15).
     - ``workload``, ``core_reset``
   * - 11
     - The core was sized from plain flip-flops (0.2916 um2). The swap to SDFHx1 (0.3645 um2) adds about 840 um2, so
       the placed design starts at 55.9% instead of 54%.
     - minor
     - The 54% counts the swapped cells, which gives a core of about 302 x 151 um.
     - floorplan check script
   * - 12
     - The decoder lost the first good packet after each reset, and the good packet after a bad one, because it
       dropped words up to the next ``cmd_last`` in both cases.
     - serious
     - A packet that fails its checks is discarded alone. After an error, words are dropped only while that packet's
       ``cmd_last`` is still to come. After a core reset the decoder discards up to and including the first
       ``cmd_last``, and the sender opens with a one-word null packet, as doc/interface.rst states.
     - ``commands``, ``core_reset``
   * - 13
     - A read address waiting on ``axi_arready`` at a core reset was either withdrawn, which breaks AXI4, or not counted
       as outstanding, so its beats were later taken as the data of a new burst.
     - serious
     - A presented address is held until accepted and counts as outstanding from the cycle ``axi_arvalid`` rises. Its
       beats are dropped before the NoC side resumes.
     - ``core_reset`` with ``axi_arready`` held low
   * - 14
     - With the display stalling, a gaze packet accepted before line k could steer line k+3, because the plan counted
       from the raster's internal start of line k, which no port shows.
     - serious
     - The configuration for line k+2 is sampled when line k's first pixel transfers at the pixel port.
     - ``gaze`` with backpressure
   * - 15
     - The plan said in one place that a NoC reset sets ``late_line`` and in another that it does not.
     - minor
     - Only the first line after ``run`` or a core reset is exempt. After a NoC reset alone, ``late_line`` is set only
       if a line start is actually delayed.
     - ``noc_reset``
   * - 16
     - ``cmd_ready`` appeared unable to meet its 500 ps output delay behind a 310 ps clock tree.
     - none, not a fault
     - Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels and the pin
       register has 909 - 27 - 500 = 382 ps less OCV. What binds is the port-skew rule of the specification, Clocks.
     - ``signoff run --early`` at placement holds the SDC's budgets. Slack and clock latencies at the ports are judged
       only by the whole sign-off run on the routed database (run release-5: port skew at most 15.4 ps on clk_core and
       23.2 ps on clk_noc).
   * - 17
     - The latest clk_core sink arrives at 365.1 ps at the slow corner before routing (an SRAM pin, the latest
       register 363.7 ps), against the 350 ps limit. The trunk and H-tree take 198 ps, balancing to the latest branch
       adds no margin, and the kit update's wire capacitance would add about 9 ps.
     - serious
     - Partly fixed. The span limits (run cts-2) bring the routed tree to 343.3 ps and 73.4 ps (route-3 and signoff-4).
       The late west-north quadrant was traced to tap nets of seven or eight splits over about 190 um; tap groups at
       the splits' centres raised the balance target by 27 ps at the tree stage and were dropped (run cts-3). The kit
       update's 7.3 ps is taken back by the ECO's clock step (run eco-1).
     - own clock-tree check on the routed database (signoff-4); clock-tree check on the ECO database (eco-1)
   * - 18
     - Branches are balanced on placement estimates only. The flip-flops spread 34.6 ps at the tree stage, and in run
       backend-1 branches balanced within 28 ps spread 190 ps once routed. Leaf clock nets route on M2 to M4.
     - serious
     - Fixed in release 1.1. The tree has no builder trees below gates, and the global-route hook balances the
       branches again on global-route parasitics (96 delay buffers added, 139 taken off). Routed, the flip-flops
       spread 48.5 ps against 67.7 ps in release 1.0 (run respin-1), and 52.1 ps in release 1.1 (run release-4,
       47.5 ps on the ECO database). Leaf nets that global route detours are split before this balance (run
       respin-3).
     - own clock-tree check on the routed database (respin-1, release-4)
   * - 19
     - Four of the twelve SRAM clock pins arrive after their own input registers (lead -15.2 ps) instead of 40 ps
       ahead, because within 60 um of those pins only points at about 300 ps exist and the SRAM's own buffer adds
       54 ps.
     - serious
     - Fixed in release 1.1 within the bounds of row 24. Measured on release 1.0's databases, no SRAM pin arrived
       after the mean of its input registers, but four arrived before the earliest flip-flop, and no HB cell sat
       on an SRAM input (run facts-1). The feeds are now picked again on global-route parasitics, each SRAM tries
       its next best points until within 3 ps of its target, and its buffer's flavour trims the rest. All twelve
       landed within 1.9 ps of target there, and the routed pins arrive at 294.4 to 305.3 ps, after the earliest
       flip-flop at 284.6 ps (run respin-1). In release 1.1 (run release-4) they arrive at 293.6 to 307.1 ps at the
       slow corner, after the earliest flip-flop at 285.3 ps and 4.5 to 15.2 ps ahead of their registers' mean; at
       the fast corner one of them arrives 1.1 ps after that mean (1.5 ps on the ECO database), which is listed in
       the README. Feeding from split or tap outputs was tried earlier and gave leads of 20.9 to 41.0 ps with long
       feed wires (run cts-4).
     - SRAM clock lines of the tree and global-route logs; own clock-tree check (SRAM rows); SRAM leads of
       ``make impl-facts``
   * - 20
     - The kit-update ECO swaps cells and repairs data paths only, so nothing brings the clock back inside its limits
       once the wires are heavier (insertion 365.1 to 373.7 ps, estimated). No tree cell is barred by the update (the
       gates are LVT ICGx5, the tree buffers SLVT BUFx16f and BUFx12, the flops LVT).
     - serious
     - Fixed in the ECO. Measured under the update, insertion rises by 7.3 ps to 350.6 ps (run whatif-1). The ECO
       makes the 47 clock gates whose registers arrive after 335 ps SLVT, which gives 345.5 ps and 70.0 ps on
       route-3's database (run eco-1). No tree cell is barred.
     - clock-tree check and barred-cell count on the ECO database (eco-1)
   * - 21
     - The cloned gates share their enable nets: one AND4x1 drives 36 to 39 gates of a return-FIFO entry with
       118 fF against 46 fF, and 806 enable and 995 test-enable pins exceed the 320 ps slew limit at the tree stage.
     - serious
     - Holds on the frozen design: sign-off's electrical and slack items pass (signoff-4, release-1, release-2), the
       worst pin being a return-FIFO clone's SE pin at 316 ps at the fast corner. Under the kit update 13 such SE pins
       reach 330 ps, which a faster driver does not mend (runs eco-1, eco-2). The kit-update ECO splits the net (its
       19 far sinks to a new BUFx6f where filler cells stood) and routes the block again in detail in a session that
       writes before it extracts (eco-6); the first such route, written after an extraction, broke the technology's
       rules (eco-4). In release-2 the ECO database's sign-off passes, electrical included, with the worst SE pin at
       255.8 ps at the fast corner. In release 1.1 every clone group's enable and test enable is driven by buffers of
       its own in the frozen flow (724 BUFx4f). The routed database's worst slew at the fast corner is then 273.5 ps,
       288.3 ps under the update (``make kit-whatif``, run respin-1), so the kit-update ECO swaps flavours only and
       its split stays off. In release 1.1 (run release-4) the frozen database's worst slew at the fast corner is
       260.4 ps, 262.8 ps under the update (run whatif-4), and the ECO swaps 36 cells and routes no net again.
     - sign-off electrical and slack (gating) items; kit-update what-if (whatif-4); ECO sign-off's frozen item with
       the goal nets_rerouted = 0 (release-4)
   * - 22
     - Chains stitched by location cross branches whose arrivals differ by up to 37 ps at the fast corner, so hold
       repair put 5,050 HB cells on the tree-stage database, 3,715 of them only on scan inputs, and a 35 ps margin at
       global route asks for more.
     - moderate
     - Fixed in release 1.1. Hold is no longer repaired after the tree. After the second balance the chains are
       stitched again from global-route arrivals (rows 25 and 26), and hold repair then added 1,104 HB cells, 107 of
       them on scan inputs only, against 5,567 and 4,373 in release 1.0 (runs facts-1 and respin-1); release 1.1
       has 1,115 and 107 on both databases (run release-4).
     - hold cells by kind (``make impl-facts``); sign-off hold at the fast corner; scan shift simulation
   * - 23
     - The specification still called the clock buffers LVT and counted 86 gates and 1,094 gate cells; the netlist
       has 88 gates and 1,096 gate cells, and 1,347 delay buffers stay after balancing.
     - minor
     - Corrected in the specification.
     - this review
   * - 24
     - A fixed SRAM clock lead of 40 ps on release 1.0's routed tree puts an SRAM pin near 257 ps against
       flip-flops up to 343.3 ps, which is 86 ps of skew against the limit of 80 ps.
     - serious
     - Fixed in the plan and the flow. Each SRAM clock pin aims at up to 40 ps ahead of the mean of its input
       registers, but no earlier than 10 ps after the clock's earliest flip-flop (or the middle of the window where
       it is narrower). The global-route hook stops when a pin lands after that mean or before that flip-flop.
     - SRAM clock lines of the clock tree and global-route logs; SRAM leads of ``make impl-facts`` on the routed
       database (release-4)
   * - 25
     - The plan stated the chain order the wrong way round. A hop from a branch at 244.3 ps to one at 182.8 ps
       (fast corner) captures before it launches and is safe, and the reverse hop is the one that needs hold cells.
     - serious
     - Fixed in the plan. Each chain runs from later-arriving to earlier-arriving branches, and only the hops into
       and out of the two port-end flops, which stay near the mean arrival for port skew, may run the other way.
     - restitch report (hops that capture later than they launch); hold cells by kind (release-4: 6,116 late
       hops, down from 6,328; 107 HB cells on scan inputs only)
   * - 26
     - A chain order taken at the tree stage goes stale once the branches are balanced again on global-route
       parasitics (flip-flop spread 34.6 ps at the tree stage, 67.7 ps routed in release 1.0).
     - serious
     - Fixed in the flow. The tree stage repairs setup only. The global-route hook balances the branches again,
       stitches the chains from those arrivals and only then repairs slew, setup and hold.
     - global-route log; hold cells by kind on the routed database; scan shift simulation on the routed netlist
       (release-4)
   * - 27
     - The slew target on the gate-clone nets cannot be judged at global route, whose estimate sat 90 ps under the
       routed 316 ps.
     - moderate
     - Fixed in the plan. The targets (290 ps at the fast corner frozen, 310 ps under the kit update) are judged on
       the routed database and on ``make kit-whatif`` of that database.
     - sign-off electrical item; kit-update what-if on the routed frozen database (release-4: 260.4 ps at FF;
       whatif-4: 262.8 ps under the update)
   * - 28
     - Replacing an xp33 cell by a wider one without routing its nets again leaves open pins while the barred count
       reads 0.
     - moderate
     - Not part of release 1.1. The frozen database holds no barred cell, and the ECO's barred step stops on an xp33
       cell instead of swapping it, as the specification says.
     - barred-cell count on both databases (whatif-4, release-4)
   * - 29
     - A spare flip-flop with every input tied has no clock. The flow's ``check_setup``, the sign-off's constrained
       check and the floorplan check all fail on an unclocked register, and a spare flop put to use would sit outside
       the chains.
     - serious
     - Fixed in the flow. Each spare flop is a scan flop with D tied low, takes the clock of the registers around it
       (``spare_clock.tcl``) and the leaf that the tree builder gives it, and is stitched like any other.
     - flow CI checks (``check_setup``) on the placed database; sign-off constrained and clocks items; scan shift
       simulation on the routed netlist
   * - 30
     - Changing the RTL, bench and interface specification on the base for the gaze clamp breaks the rule that an
       ECO's RTL or test change is a patch applied to a copy, and a failed metal-only ECO would leave the base
       describing a clamp that no released database has.
     - serious
     - Fixed in the plan. The change is one patch, ``eco/gaze_clamp.patch``, applied to a copy in ``build/meco/src``
       (``make meco-source``). The base keeps the released RTL, bench, vectors and specification.
     - ``make meco-source``; the metal-only ECO's sign-off reads the copy (bench, rtl, gatesim, coverage, mutants)
   * - 31
     - A hold floor of 5 ps lets every database fall below release 1.1's +6.1 / +6.4 ps, while flat chip timing has
       cost 4 to 6 ps inside an ASAP7 block.
     - serious
     - Fixed in the plan. The floors are +6.1 ps on the frozen base, +6.4 ps on the kit-update ECO and +6 ps on the
       metal-only ECO, all at the fast corner.
     - sign-off slack items of the three databases. Run spare-3 read +0.2 ps frozen and +1.6 ps on the kit-update
       ECO (AXI read-data inputs to late-clocked ``beat`` registers). With input paths repaired to 15 ps more hold
       at global route and the hold ECO at 7 ps in passes, run spare-6's frozen base signed off at +7.05 ps and its
       kit-update ECO at +7.19 ps (both SIGNOFF PASS, dev build); the metal-only trial on spare-5's kit-update
       database read +6.5 ps. Met on both base databases in a dev run; open until a release run
   * - 32
     - Earlier incremental routes extracted parasitics in the same session before routing, which drops the router's
       patch rectangles (probe rcx-1), and after ``global_route -end_incremental`` every net had a guide, so the
       whole block was routed again.
     - serious
     - Fixed in the flow. The edits are made in a session without extraction, only the changed nets are routed, in a
       session of their own, and the database is written before anything is extracted.
     - metal-only ECO's frozen item (``nets_rerouted``, ``base_layers``) and routing item. In the trial on run
       spare-5's kit-update database (runs/spare-6.rst) the frozen item passed (ports, pins, pin order, outline,
       base layers, clock tree: 0 changes) and the goals passed with nets_rerouted 139 of 139 and no cell added,
       removed, moved or resized
   * - 33
     - A ``nets_rerouted`` bound that counts only the nets a spare is joined to misses the tie nets and the nets that
       lose a pin, so a correct ECO fails its goal.
     - moderate
     - Fixed in the plan. The derivation counts every net whose pin list changes, tie nets included, and that count
       is the goal's bound. A route retried without unreachable spares may change other nets, so the bound is
       checked against the derivation of the try that routed clean.
     - metal-only ECO's ``nets_rerouted`` goal: 139 of 139 in the trial on run spare-5's kit-update database, where
       the sign-off counted exactly the derivation's nets

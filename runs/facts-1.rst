facts-1: release 1.0's databases measured beyond the sign-off
==============================================================

``make impl-facts`` (flow/facts.mk) was run on both routed databases of run release-2, as that run left them, with
its own sign-off outputs and 2 flow threads, before any change to the flow. Each database took about 2.5 minutes:
one session reads the database alone, then one session for each of the slow and the fast corner times it with the
routed SPEF, since with both corners loaded the timer mixes their delays. The reports are
runs/excerpts/release-2_facts_frozen.txt and runs/excerpts/release-2_facts_eco.txt.

These are release 1.0's baseline figures for the respin.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - kit-update ECO
   * - placed standard cells (tie cells in; fillers, decaps, taps and SRAMs out)
     - 89,177
     - 89,178
   * - cell area of those cells
     - 12,784.3 um2
     - 12,784.4 um2
   * - routed signal wire (clock nets)
     - 579,808 um (39,609 um)
     - 579,881 um (39,615 um)
   * - HB hold cells: scan inputs only / SRAM inputs / functional
     - 4,373 / 0 / 1,194
     - 4,373 / 0 / 1,194
   * - clock buffers / delay cells / clock gates (clones)
     - 510 / 1,760 / 1,096 (1,008)
     - 510 / 1,760 / 1,096 (1,008)
   * - SRAM clock lead at the slow corner, range
     - 18.6 to 35.3 ps
     - 17.5 to 34.7 ps
   * - SRAM pins before the earliest flip-flop (slow)
     - 4 of 12 (269.9 to 270.7 ps against 275.6 ps)
     - 4 of 12 (275.2 to 277.5 ps against 281.2 ps)
   * - power at TT on the workload: SRAM / clock network / rest
     - 37.95 / 14.79 / 23.38 mW
     - 38.01 / 14.93 / 23.68 mW
   * - sign-off power (adds 3.0 mW for each SRAM)
     - 112.1 mW
     - 112.6 mW

A hold cell is sorted by the pins that it reaches forward through HB cells and buffers. Walking through HB cells
only gives 4,358 scan-only cells, as stated for release 1.0 before. The 15 more reach a scan input through a chain's
port buffer. No HB cell reaches an SRAM input on either database, and no SRAM clock pin arrives after the mean of
its 138 input registers, at either corner. The clock network's power equals the sign-off's own clock figure, and
the SRAM group plus 36.0 mW equals its macro figure.

The target fails when an input file is missing (checked with a missing power table) and when openroad cannot read
the database (checked with a text file in its place). The wire length was checked against a parse of the DEF of the
frozen database, which gave the same 579,808,034 database units.

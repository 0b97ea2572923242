signoff-dry-1: the sign-off configuration tried on backend-1's database
=======================================================================

Each group of ``signoff run`` at one core (``--only GROUP -j 1``), with the committed configuration and ``[files]``
pointed at the routed database of run backend-1 (RTL 7c438e5, the first clock tree). The database is older than the
frozen RTL and its tree, so these figures judge the configuration and show the kinds of miss to expect. They are no
result of the frozen design. Bench, mutants and gate-level simulation were left out.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - group
     - verdict and figures
     - time
   * - crossings
     - pass: 2,284 crossings (14 Gray pointer bits, 8 handshake bits, 2,260 FIFO words, 2 resets)
     - 3 min 20 s
   * - structure
     - pass: 14 constant outputs and 1 unread input, each listed under ``[[allow]]``
     - 1 min 32 s
   * - equiv
     - pass: 12,722 registers, 94 outputs, 1,668 macro inputs
     - 2 min
   * - rtl
     - fail: 80 of 12,908 registers differ
     - 10 min 48 s
   * - timing
     - fail: hold and slew, below
     - 62 min
   * - layout
     - fail on ``ir`` only: placement, macros, grid and routing pass (0 router violations, 0 opens, 0 shorts),
       antenna not applicable, power 104.4 mW at the typical corner on the workload, of which 73.9 mW is macro power
     - 82 min
   * - drc
     - pass: no marker beyond a stock block's (75,948 stock markers in 16 rules)
     - 164 min
   * - lvs
     - pass: 0 opens of 89,229 nets, 0 shorts, 431 ports labelled
     - 5 min 46 s

.. list-table:: Timing, worst slack
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +12.6 ps
     - +10.1 ps
   * - func
     - typical
     - +154 ps
     - -3.6 ps (2 endpoints)
   * - func
     - fast
     - +214 ps
     - -23.7 ps (29 endpoints)
   * - shift
     - slow
     - +5.56 ns
     - +10.1 ps

- The hold misses are all on scan inputs of the return FIFO's words.
- Clock-pin slew at the typical corner reached 254.8 ps against 60 ps on 123 pins behind backend-1's ICGx1 gates,
  which the new tree no longer has. Data slew at the slow corner broke 0.32 ns at 102 pins, worst 0.434 ns on a
  return-FIFO scan input.
- IR drop: VDD 3.78% (26.4 mV) against 3%, VSS 2.27%, both worst at a clock buffer in the channel at (87.6, 98.0),
  with 21 VDD and 18 VSS bump points. The locked ``macro_mw`` of 3.0 mW is added by the sign-off to each SRAM's own
  Liberty power (3.16 mW on the workload), so the run counts 6.2 mW per SRAM, twice what the specification assumes.
  With a scratch copy of the limits at 0.001 mW (not committed) VDD fell to 2.72% and VSS to 1.80%.
- ``rtl``: run again on the placed database of the frozen RTL, 79 of 12,920 registers still differ, all in the
  fetch scheduler, where synthesis names the job arrays ``job_done``, ``job_write_next`` and ``job_urgency`` as
  three 32-bit words while the RTL has twelve 8-bit jobs, so the names pair the wrong bits. Synthesis must keep the
  RTL's register names.

What followed: the configuration needed no change after these runs. The whole run takes about three hours at this
size, drc being the longest group, so ``make signoff`` must start early in a session.

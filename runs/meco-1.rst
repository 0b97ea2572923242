meco-1: metal-only ECO edits for the gaze clamp, derived, applied and proved
===========================================================================

First runs of ``make meco-prove`` (flow/meco.mk), the derivation and apply steps of the metal-only ECO without its
route. The kit-update routed database with spare cells does not exist yet, so we ran on two others:

- **spares**: the new base's placed database (``3_3_place_gp.odb``, global placement with scan stitched), which holds
  the real spare groups (129 groups, 2,322 cells on a 17 x 9 grid at 19.008 um x 18.000 um). It has no repair
  buffers and no clock tree yet.
- **fake**: a scratch copy of release 1.1's kit-update routed database (``eco/6_final.odb``), with 25 spare groups of
  the same make-up put on filler sites around the gaze registers by a throwaway script. It has the repair buffers and
  the cloned clock gates, which the spares database lacks. The copy was not kept and is not part of the design.

The patch was the decoder part of the gaze clamp (``clamped_gaze_x`` and ``clamped_gaze_y``, and no field check for
``OP_GAZE``), applied from a file outside eco/, since eco/ holds no patch on this branch yet. Every session ran on one
thread, ``make meco-prove MECO_AFTER= MECO_INPUT_DB=... MECO_PATCH=...``.

Results
-------

Both databases gave the same patch, since the decoder's synthesis is the same in both:

.. code-block:: text

   proved: the database equals the base RTL at all 846 points
   proved: 822 points keep their function; 24 differ on simulated inputs:
   every network proved after 2 rounds of added inputs (8196 simulated inputs)
   mapped as cone: 41 cells, weighted 49.3 (AOI21x1_ASAP7_75t_L 23, INVx1_ASAP7_75t_L 2, NAND2x1_ASAP7_75t_L 6, ...
   mapped as form: 68 cells, weighted 72.9 (AO22x1_ASAP7_75t_L 1, AOI21x1_ASAP7_75t_L 3, INVx1_ASAP7_75t_L 31, ...
   mapped as mixed: 48 cells, weighted 56.7 (AO22x1_ASAP7_75t_L 1, AOI21x1_ASAP7_75t_L 23, INVx1_ASAP7_75t_L 9, ...
   chosen: cone
   proved: the edited database model equals the patched RTL at all 846 points
   ECO: 344 edits applied, 172 pins checked

The 24 changed points are the 22 gaze registers, ``command_error`` and the enable of ``u_gaze_gate``. On the fake
database the gate's two enable nets (clones) make 864 points, and its loads move at the top of its buffer chain
(``wire11461/A``), so the two repair buffers stay in the path.

.. list-table::
   :header-rows: 1

   * - figure
     - spares
     - fake
   * - spare cells used
     - 41
     - 41
   * - AOI21x1 / OAI21x1 / NAND2x1 / NOR2x1 / INVx1
     - 23 / 4 / 6 / 6 / 2
     - 23 / 4 / 6 / 6 / 2
   * - spare groups used
     - 23
     - 23
   * - distance from wanted position, median / worst
     - 18.8 / 51.7 um
     - 73.2 / 164.3 um
   * - nets whose pin list changes (the ``nets_rerouted`` bound)
     - 139
     - 135
   * - of these: new, tie, losing loads, gaining spare inputs
     - 41, 23, 24, 51
     - 41, 23, 24, 47
   * - proof of the written database against the patched RTL
     - 846 of 846 points
     - 864 of 864 points
   * - nets whose pin list differs from the input, read back
     - 139, the same list
     - 135, the same list
   * - time: derive, apply, prove
     - 20 s, 1 s, 6 s
     - 21 s, 1 s, 7 s

Each gaze bit but bit 10 is one AOI21 of the QN nets of its payload bit and of ``payload[0][11]`` (or ``[27]``), and
of ``rst``: 20 cells. Bit 10 resets to 1 and takes a NOR2 and a NAND2 on each axis. ``command_error`` and the gate
enable take the other 17 cells, 5 of them shared. The fake groups sit wherever the throwaway script found runs of
filler cells, hence their larger distances.

A signal that buffers copy is taken from the copy nearest each spare. The first version took every ``rst`` input
from one net of the reset tree, which would have given one tree leaf 22 new loads up to 50 um away. With the copies
the largest share of one reset net is 6 loads (spares) and 14 (fake, whose tree has fewer leaves near the decoder),
and the count of changed nets rose from 133 to 139 and 135.
Joining the old function with a product of existing nets found a product for the gate enable alone (5.5 against 11.2
mapped alone), but as a set it lost the sharing with ``command_error`` and cost more, so every point kept its cone.

Whole-design check
------------------

As a check that does not rest on our own extraction, the sign-off's ``rtl`` item compared the written databases
with the whole patched RTL (``signoff run --only rtl -j 1``, from a scratch configuration and a copy of the project
whose ``rtl/`` holds the patch, neither kept). On the spares database:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 209 s
           note: compared only with scan_en = 0
           note: not a full proof: 9 of 40578 compare points rest on 20000 random cycles
                 (u_fetch_scheduler.job_urgency[11][1], u_fetch_scheduler.job_urgency[2][1], ... and 6 more)

On the fake database it passed the same way (7 of 7 items, 40,462 compare points, the same 9 resting on random
cycles, 206 s). The 9 points that rest on random cycles are in the fetch scheduler, which the ECO does not touch.
The same check on the unedited spares database fails on exactly the changed registers:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 153 s
           fail registers: 23 of 13034 registers' next states differ from the RTL: u_packet_decoder.command_error,
                u_packet_decoder.gaze_x[0], u_packet_decoder.gaze_x[10], ... and 18 more

Faults on the way
-----------------

- Products chosen on the random inputs alone failed their proofs for both the gate enable and ``command_error``:
  the cases that they missed (a complete GAZE packet with a bad field) are rare among random inputs. The derivation
  now proves every network for its point and adds each counterexample to the simulated inputs. Two rounds were
  enough, and the edited model's proof, which had caught the fault, then passed.
- The spare cells are dont-touch, and the first apply stopped at its first connection:
  ``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_03_02_aoi21_0``. The apply step now lifts
  the flag for each edit and sets it again.
- In a scratch repository whose build folder is a plain folder inside the clone, as in a clean checkout, ``git apply``
  in the build folder applied nothing and exited 0: it took the patch's paths from the repository's top. Here build/
  is a link out of the clone, so our runs were not affected. meco-rtl now stops git's search at the build folder
  and fails when the copy comes out unchanged.
- Applying the script a second time to its own output stopped at once (``net meco_spare_08_10_aoi21_0 exists
  already``), and with those lines removed at the next pin (``spare_08_10_aoi21_0/A1 is on u_packet_decoder/_0037_,
  not on spare_08_10_low``), and wrote no database.

Not checked
-----------

- The QN nets of ``payload[0][11]`` and ``payload[0][27]`` each take 10 and 11 new loads, one for each gaze bit,
  from an SDFHx1 over up to 50 um. Their slew and the setup of those paths are for the timing step to check.
- No route, timing or hold. On the fake database each gaze register's D moves off the repair buffer that drove it,
  because that buffer's input also feeds other registers, so any hold delay on that buffer is lost. AOI21 is one a
  group, so the 23 AOI21 come from 23 groups, up to 51.7 um from where they are wanted on the spares database.
- The proofs pair registers by name and hold scan off. Scan shift is not covered, though no SE or SI pin is edited.
- The extraction of the database model is our own. It is checked by proving the unedited database equal to the
  frozen RTL at every point before any edit.

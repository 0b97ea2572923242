ci-13: CI with the system's Python and no pytest
================================================

``.ci/run`` on a fresh clone of 8710578 under ``env -i`` with an empty home folder and a PATH without pyenv, so that
``python3`` is the system's Python 3.13, which had no pytest and refuses ``pip install``. The script installed
python3-pytest 8.3.5 from the system's packages and ``make -j 8 test`` passed in 596 s (9 minutes 56 seconds), niced,
beside the 8-thread frozen flow of run release-2. Verdicts: ``PASS design`` (14 of 14), ``PASS bench`` (16 of 16),
``PASS coverage`` (3 of 3), ``PASS mutants`` (2 of 2), and on the globally placed database ``PASS placement``,
``exceptions``, ``constrained`` and ``sdc``; ``CHECK-FLOORPLAN PASS``.

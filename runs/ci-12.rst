ci-12: CI on the commit of run eco-6
====================================

``.ci/run`` on a fresh clone of c548d78 under ``env -i`` with an empty home folder and the machine's PATH (pyenv's
Python first, which has pytest). ``make -j 8 test`` passed in 9 minutes 29 seconds. Run with a PATH that has no pyenv,
the same script stopped at its first step: the system's Python 3.13 refuses ``pip install`` (externally managed
environment), so pytest could not be installed. ci-13 checks the fallback added for that.

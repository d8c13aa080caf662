CI steps side by side
=====================

CI ran its steps one after the other. With releases 1.4 to 1.6's tests and
function checks it took 1,770 to 1,902 s from a fresh clone (runs ``ci-11``
to ``ci-13``), over its 20-minute aim. The longest steps were the five
function checks of sign-off (116 to 225 s each) and the grades' tests (251
to 295 s), none of which reads another's folders, with three exceptions:

* the grade's fill bench copies the saturating ECO's sources where they are
  there, and every grade's tests write ``build/fill_bench``;
* release 1.4's proofs write release 1.3's sources in ``build/grade100``;
* release 1.6's tests write release 1.4's sources in ``build/grade100_lp``.

``scripts/run_ci.py`` now runs four steps at a time, each after the steps
that it names as needs: the partition's flow in its order, the ECO's tests,
then the grades' tests one after the other, and each function check after
its own tests. Every make records the sources' content dates under
``build/``; the record is now written under a name of the process's own and
renamed, and the runner records it once before the steps, so that makes side
by side never read half a record or take a source for new.

=========  =======  ==================================================
Run        Commit   Result
=========  =======  ==================================================
``ci-13``  bf75a2c  one step at a time: 22 passed, 1,799 s
``ci-14``  3b29f22  four at a time (the runner of 20a48e1), beside two
                    sign-off runs: 22 passed, 1,126 s
``ci-15``  59193bf  four at a time, alone: 22 passed, 861 s
``ci-16``  2f9ce6e  four at a time, beside ``make mo-signoff``: 22
                    passed, 979 s
``ci-17``  0c9ef45  four at a time, with CI=true: 22 passed, 958 s
=========  =======  ==================================================

Each was a fresh clone with an empty HOME, through ``.ci/run``. The critical
path is the ECO's tests, the grade's, release 1.4's and release 1.6's tests
and release 1.6's function check. On a machine with fewer cores than
fifteen the steps side by side share them and CI takes longer.

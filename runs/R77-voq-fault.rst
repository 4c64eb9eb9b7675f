R77: a fault in release 2.0's response store, and the checks that CI runs on it
===============================================================================

The case
--------

Until 4830cd5, ``make ci`` ran no check of release 2.0, so a fault in
``voq/rtl`` could not fail it. The fault taken here removes the line
``assign free = ~valid_q | removed;`` from ``bmu_top_response_store.sv``, so
the store's free entries are undriven and no response that must wait is
stored.

Runs
----

At 5502b37, on a copy of release 2.0's sources with the line removed, the bench
with the internal checks that apply to release 2.0 bound in
(``tests/checks/checks.mk``), eight threads for the build::

    FAIL  workload
    FAIL  random-1
    FAIL  random-2
    FAIL  partial_close
    FAIL  exhaust
    FAIL  ecc
    FAIL  bist
    FAIL  core_reset
    FAIL  apb_reset
    FAIL  cases
    pass  irq
    miss  contention, listed in signoff/pending

and the first failure of ``workload``::

    BENCH FAIL cycle 4475: page 12291 handed to queue e02 while leased to queue 202

The lint of ``voq-lint`` (every warning on) on the same copy::

    %Warning-UNDRIVEN: .../bmu_top_response_store.sv:63:38: Signal is not driven: 'free'

The sign-off command's design check on the same copy passed, 14 of 14, so it
does not show this fault.

On the files of 348ba70 and 4830cd5, before they were committed:

- ``make voq-ci``: the lint is clean, eleven runs pass, and ``contention`` is
  the miss that ``signoff/pending`` lists (7.09 releases a cycle at start 9);
  exit code 0.
- ``make voq-fault-test``: the lint names ``free`` and the ``workload`` run
  fails with the message above; exit code 0 in 2 min 39 s.
- ``make checks`` on release 1.3, with its twelve runs now eight at a time:
  twelve pass.
- A try, not committed, that ran the lint beside the bench's build under
  ``make -j 2``: it passed, but the compile then had only make's two job slots
  (248 s of build), and ``voq-ci`` took 304 s against 196 s one after the
  other in R78. CI keeps them one after the other.

Decision
--------

CI runs release 2.0's lint and its bound-check bench (``make voq-ci``), one
after the other, and ``make voq-fault-test`` is their failure test, outside CI
since it takes a bench build of its own. R78, CI from a clean clone of 4830cd5,
is in the README's section Build and test and the runs table.

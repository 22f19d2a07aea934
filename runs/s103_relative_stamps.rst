.. ============================================================================
.. s103_relative_stamps.rst : record of the stage stamps relative to the checkout
.. ============================================================================

===========================================================
P38 and S103 to S110: stage stamps relative to the checkout
===========================================================

Commits 7ee4ac5 and 52b9c7e change how ``make`` decides that a stage's
inputs are unchanged. They change no layout, no configuration and no input
of a sign-off run. This record gives the clean run at the new commit and
the two cases that the change is for.

1 The change
============

A stage's stamp holds its settings and the ``sha256sum`` list of its input
files, and the stage runs again when that text changes. Until 7ee4ac5 both
named the files by absolute path, so a checkout at another path on the same
build folder ran every stage again, from ``synth-tue_bank`` on, although no
file had changed. The s28 record lists this among its open items. The log
of that run was not kept.

The stage macro now passes the settings and the hash list through one
``sed`` that writes the build folder as ``build/`` and drops the checkout's
own path, and sorts the lines again with ``LC_ALL=C sort -k 2``. The hash
runs under ``set -o pipefail``: if an input file can't be read, the stage
prints ``ERROR: LEVEL STAGE: an input file can't be read`` and stops, where
the missing file's line used to be left out of the list without a word.

2 Clean run P38 (S103 to S110)
==============================

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` was run in
a clean clone of commit 52b9c7e with an empty ``build/``. It started at 02:53
and ended at 05:06 without an error (2 h 13 min). The sign-off lines:

.. code-block:: text

   SIGNOFF PASS tue_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_norm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   release_files: all 22 files equal release 1.0 (GDS time stamps aside)
   SIGNOFF PASS tue_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   release_files: all 7 files equal release 1.1 (GDS time stamps aside)
   SIGNOFF PASS tue_bank_1125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_norm_1125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_top_1125: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS tue_top_1125_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   release_files: all 38 files equal release 1.3 (GDS time stamps aside)

These are S103 to S110 in that order. The run wrote the record rows of all
eight to ``runs/signoff.csv``, and the file came out unchanged. The
checkout's generated ``doc/spare_map.rst`` came out unchanged too. All 32
rows of the crosstalk bound (level, mode and check, at factor 1 and under
the bound) equal the table of release 1.4's record, section 6.2, to its
last digit. The flat-timing lines of both shipped tops equal P37's, for
example ``tue_top_eco1`` at SS with setup WNS 18.78 ps and hold WNS
32.38 ps, and at FF with hold WNS 9.39 ps. Every line of the log with
``ERROR`` comes from a self-test case, and each of those self-tests
reports that its bad input was caught.

The release runs with the specification's lock (``--release``) were not
repeated on P38. Release 1.4 stays declared on P37 and S95 to S102. P38's
views equal P37's, held by the three lists.

3 A checkout at another path
============================

A second clone of 52b9c7e was made at another, deeper path, with its
``build/`` linked to P38's build folder. In it, ``make finish-tue_top_eco1
finish-tue_top_1125_eco2 frozen-views frozen-eco1 frozen-grade THREADS=4``
took 34 s. It reported "inputs unchanged" for all 59 stages, ran none of
them and ended with exit 0:

.. code-block:: text

   tue_bank synth: inputs unchanged
   tue_bank floorplan: inputs unchanged
   ...
   release_files: all 22 files equal release 1.0 (GDS time stamps aside)
   release_files: all 7 files equal release 1.1 (GDS time stamps aside)
   release_files: all 38 files equal release 1.3 (GDS time stamps aside)

4 An input that can't be read
=============================

In that clone, ``constraints/tue_bank.sdc`` was moved away and ``make
synth-tue_bank`` was run. It failed with exit 2:

.. code-block:: text

   sha256sum: .../constraints/tue_bank.sdc: No such file or directory
   ERROR: tue_bank synth: an input file can't be read
   make: *** [Makefile:168: synth-tue_bank] Error 1

With the file put back, the same command printed ``tue_bank synth: inputs
unchanged``, and ``git status`` was clean.

5 CI
====

``.ci/run`` passed in a fresh clone of 52b9c7e with an empty ``HOME`` in
559 s, before P38 started.

6 What stays open
=================

- The s28 record still says that stage stamps hold absolute paths. It is
  left as it was written; this record mends the point.
- ``eco1-source`` makes its patched copy again at every call, by design.
  Its stamps compare content, so the stages after it don't run again.
- The open items of release 1.4's record, section 9, are unchanged.

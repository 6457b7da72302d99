Sign-off from a clean checkout
==============================

``make signoff`` builds both levels from synthesis to GDS, writes the
partition's views, runs the ``signoff`` command at each level and then the
project's own checks. The run recorded here started in a fresh clone of
``main`` with an empty ``build/`` folder at eight threads, the Makefile's
setting. A partition takes over two hours to GDS and a top about four and a half, so the
run is made in parts that resume from the stages already built.

Partition
---------

The clone was made at commit ``cc3dc4d``. Its partition went from synthesis
to GDS in 2 h 20 min (15:10 to 17:30 UTC on 2026-12-25), and it was pulled to
``5d4108c`` before its views were written, so that the fast view carries the
earliest arcs. ``6_final.odb`` is identical, byte for byte, to R10's, and the
placed database of the two runs is the same (SHA-1 ``0533d70a...``), so R10 is
reproduced from committed files.

.. code-block:: text

   release_part: start Fri Dec 25 15:10:58 UTC 2026 at cc3dc4d
   release_part: partition-final done Fri Dec 25 17:30:49 UTC 2026
   release_part: views done Fri Dec 25 17:35:58 UTC 2026
   SIGNOFF PASS cfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release_part: signoff-partition exit 0 Fri Dec 25 18:22:18 UTC 2026

The sign-off run was made without ``--record``, and its figures equal R10's
in ``signoff.csv``: setup +23.4 ps at SS, hold +12.1 ps at FF, clock-pin slew
20.61 ps at TT, port skew 32.9 ps, static IR 0.548%, power 46.4 mW (18.4 mW
of it the SRAM estimate), DRC 0, 61,286 placed cells.

Top
---

The same clone was pulled to commit ``463cf0c`` and ``make signoff`` was
started there at 18:22 UTC. Its top is built on the partition views above,
so it is a run of its own and not T11d, whose tree and global route ran at
four threads on views written before the port loads were dropped. Its detailed route took 2 h 46 min and ended at
0 violations. The threshold-voltage ECO read the extracted wires:

.. code-block:: text

   eco_before: slow setup wns -23.9 ps tns -23.9 ps
   eco_before: fast hold wns -3.2 ps tns -17.8 ps
   eco: 2 slack checks negative, 0 slew and 1 capacitance misses, 0 router markers
   eco_hold_round_1: slow setup wns 3.2 ps tns 0.0 ps
   eco_hold_round_1: fast hold wns 0.2 ps tns 0.0 ps

The top was writing its GDS at 22:10 UTC. Its sign-off and the project's
scripts had not run when this record was written, and the run stops with
the session; ``make signoff`` in the same clone resumes from the stages
built.

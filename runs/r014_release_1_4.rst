r014: release 1.4 from a clean checkout
=======================================

This record covers the sign-off of release 1.4: the six layouts of the project (the base, the 1.0 GHz and 1.05 GHz timing-ECO revisions, the compact derivative, its metal revision and the second stepping) built and signed off from a clean checkout, then each configuration under the release bars, one at a time. No design, constraint or flow file changed since record r013's clean-checkout run of commit 0d21ccb; the commits between hold documents and ``runs/signoff.csv`` only.

Record run
----------

A clean clone of commit 0c6ba3c in the project's parent folder, beside the locked limits, with ``build/`` empty, on 15 cores and 47 GB, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 21:55 to 23:56 UTC: 18 of 18 steps passed in 121 minutes. Synthesis and the six layouts to GDS took about 8 minutes of it; the rest is sign-off and the own checks.

.. code-block:: text

   SIGNOFF PASS rebun_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_stepping2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   18 passed, 0 failed

.. list-table:: Steps of the record run (seconds)
   :header-rows: 1

   * - Step
     - Time
   * - base sign-off, then its own checks
     - 840, 13
   * - 1.0 GHz revision
     - 756, 16
   * - 1.05 GHz revision
     - 763, 19
   * - compact derivative
     - 773, 21
   * - metal revision
     - 1,793, 214
   * - second stepping
     - 888, 49
   * - parent check of every layout in both modes
     - 255
   * - proofs of the mutant survivors
     - 366

Every run compared the lock. After the run ``git status`` in the clone was clean: the sign-off rows that ``--record`` writes to ``runs/signoff.csv`` came out equal to the committed ones for all six layouts, so every figure of records r012 and r013 repeated. The final DEF files have the hashes (first 12 digits of SHA-256) of those records:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - Earlier record
   * - base
     - 06f02234dec9
     - r011, r012
   * - 1.0 GHz revision
     - 931e329b23aa
     - r011, r012
   * - 1.05 GHz revision
     - 2f454762d33f
     - r011, r012
   * - compact derivative
     - e1b49e7b9a82
     - r011, r012
   * - metal revision
     - 043be8222191
     - r012
   * - second stepping
     - dd921b14f950
     - r013

The GDS files were not compared with the earlier runs' GDS, which the clean clone does not hold; their DEF, and with it every shape that the GDS merge takes from it, is the same.

Release runs
------------

In the same clone, after the record run, ``signoff run signoff/NAME.toml --release --out build/release_NAME`` ran for each configuration in turn, alone on the machine:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start (UTC)
     - Minutes
     - Verdict
   * - ``rebun_tlp``
     - 23:56
     - 15
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, levels
   * - ``rebun_tlp_eco``
     - 00:11
     - 16
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, levels
   * - ``rebun_tlp_fast``
     - 00:27
     - 14
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, levels
   * - ``rebun_tlp_compact``
     - 00:41
     - 14
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, levels
   * - ``rebun_tlp_compact_metal``
     - 00:55
     - 35
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, levels
   * - ``rebun_tlp_stepping2``
     - 01:30
     - 15
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each compared the lock and the record (19 of 19 items within 2% of ``runs/signoff.csv``), and nothing was open: ``tb/pending`` holds only its locked header. The not-applicable checks are those of the earlier releases: the kit has no antenna rules, no view is listed as rebuilt, no macro is a hardened block, and only the timing revisions and the metal revision freeze a layout. The second stepping's run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  power        4 of 4 items passed, 544 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 23 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rebun_tlp_stepping2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its goal on ``power_mw`` (at most 57.4 mW) was met with 56.56 mW, as in record r013.

Left open
---------

The items below are not judged by sign-off's bars and stay as records r012 and r013 give them:

* Sign-off counts four mutant survivors that ``make formal-survivors`` proves equal where the ports are defined.
* The base and the 1.0 GHz revision hold four SRAM write pins at 1.6 to 4.6 ps at FF; they were released before the 5 ps margin was set.
* The hand-off views' clock-to-output arcs carry no OCV derate.
* The workload bench in four states fails on revision 2's netlists, where the simulator keeps the register file's ``enable`` unknown (record r013); the four-state reset check passes, and the stepping's power estimate starts from a random two-state state.
* The tree builder still pads the stepping's gated branches; RVT clock gates and tree buffers were not tried. 95 RVT plain buffers remain among the hold buffers.
* Sign-off's rtl check judges 352 ``q1_product`` points of the stepping on random cycles; the project's equivalence runs prove them.
* The register-port proof finding R32 of the design review is unchanged, and the SRAM-power fault reads record r005's SRAM rows.

Picture
-------

``make stepping2-picture`` in the clone drew the stepping's routed layout from its DEF, and ``doc/images/stepping2_final.png`` is that picture scaled by the ``doc-images`` rule. It shows the same layout as record r013's picture, drawn from a DEF with the same hash, but the files differ in pixels (the routing's shading differs in places); the cause was not traced.

Release 1.1 rebuilt as the ECO's base
=====================================

The metal-only ECO of release 1.2 starts from the layout of release 1.1, so
the flow must give that layout again. We rebuilt ``v1.1`` (1a796b8) on this
machine with ``make signoff THREADS=8 RECORD=1`` into an empty build folder
and held it to the release's list of stage checksums with ``make
base-check``. The rebuild parts from the release at the partition's
place.odb::

    same     solve_part  global_place.odb
    differs  solve_part  place.odb  (runs/release-1.1/checksums.txt holds no fingerprint of it)
    differs  solve_part  cts_tree.odb
    ...
    base check FAIL: first difference at solve_part place.odb, runs/release-1.1/checksums.txt holds no fingerprint of it (26 of 36 entries differ, 0 missing)

Of the later entries only the partition's LEF and the top's stages through
pdn.odb equal the release, since nothing in them reads the partition's
placement. The other 26 differ, the top's final.gds among them.

Mirroring in the partition's place stage
----------------------------------------

We ran the partition's place stage from the release's pdn.odb (efdc7d90,
equal in the rebuild) with a scratch copy of the stage script that writes
the database after every step, and took the layout fingerprint of each. Up
to the second ``detailed_placement`` every trial gave the same databases,
byte for byte, at 8, 4 and 1 thread and with the C library's AVX2 and FMA
code paths masked. ``repair_timing`` and the second ``detailed_placement``
change nothing in this design. ``optimize_mirroring`` is the only step that
parts. From the same input it mirrors 7,493 instances either way, and the two
results differ in the orientation of two flops alone:

=============================  ========================  ===================
Instance                       Release (a188dfd4)        Other (41c7b0dc)
=============================  ========================  ===================
``g_bank[3].bank/word[38]``    R0                        MY
``g_bank[3].bank/word[39]``    R180                      MX
HPWL after mirroring           790,115.8 um              790,114.3 um
=============================  ========================  ===================

The two place.odb files differ in the instances part of the fingerprint
only. The table gives the whole fingerprint of each step's
database (first 8 hex digits), with the number of runs where a step had
two results.

=========================  ===========  ===========  ===========  ==================
Step                       8 threads    4 threads    1 thread     8 threads, masked
=========================  ===========  ===========  ===========  ==================
``global_placement``       368a4b9b     368a4b9b     368a4b9b     368a4b9b
spare islands              6cfc2dab     6cfc2dab     6cfc2dab     6cfc2dab
scan stitching             89568dda     89568dda     89568dda     89568dda
``buffer_ports``           f18ce6bc     f18ce6bc     f18ce6bc     f18ce6bc
``repair_design``          6714e89c     6714e89c     6714e89c     6714e89c
``detailed_placement``     5dcee521     5dcee521     5dcee521     5dcee521
``repair_timing``          5dcee521     5dcee521     5dcee521     5dcee521
``detailed_placement``     5dcee521     5dcee521     5dcee521     5dcee521
``optimize_mirroring``     8dbafef1 5,  8dbafef1 2   afb88c05 2   8dbafef1 2
                           afb88c05 1
place.odb                  eb59f900 5,  eb59f900 2   c9393e75 2   eb59f900 2
                           c9393e75 1
=========================  ===========  ===========  ===========  ==================

Fingerprint eb59f900 is the release's place.odb (a188dfd4) and c9393e75 is
the other (41c7b0dc). ``optimize_mirroring`` visits nets in an order that
follows where they lie in memory, and after the threaded steps that order
changes from run to run. Both runs at 1 thread gave 41c7b0dc. At 8 threads
the stage script as it stands gave 41c7b0dc in 1 of 6 runs, and the base
build got 41c7b0dc too. Masking AVX2 and FMA changed nothing, since both
results came with the mask as well. Note that the mask reaches only the C
library's own routines (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``,
which the loader's diagnostics show as taken). Writing the database after
each step did not settle it either (41c7b0dc in 1 of 6 runs at 8 threads).

The flow now runs ``optimize_mirroring`` and the rest of the stage in a
second OpenROAD run that reads the legal placement back from
place_legal.odb (flow/place_mirror.tcl), so that nets lie in memory in the
order of the file. From the release's pdn.odb it gave the release's
place.odb in 8 of 8 runs (six at 8 threads, one at 4, one at 1), with
place_legal.odb at caeb1a30 each time. On the other placement's top the
split gave the same top place.odb as the single run (97681eeb, two runs),
so it does not move the top's result either. A build of the flow with the
split from an empty folder (``make gds-atria_ics THREADS=8``) then equalled
the release in every stage up to grt.odb at both levels: partition
place.odb a188dfd4 and cts.odb 27ffc479, top place.odb a88fdd06 and cts.odb
9b6d1339. We cannot say why the release's own run came out as it did, and
so a rebuild must still be held to the list.

The top's global route
----------------------

From the base build's top cts.odb (8a811ac6) we ran the top's route stage
twice at 8 threads, with a scratch copy of the stage script that stops after
it writes grt.odb. Both runs and the base build itself gave the same
grt_first.odb (520ddc8a). The first run's grt.odb equalled the base build's
(203cab69) and the second's did not (393429f8). All three have the same
fingerprint in every part (whole ef084805), and their logs match line for
line except for run times.

The bytes differ in one field. Each of the 497 antenna diodes
(``sg13g2_antennanp``, 399 beside partition loads, 84 at SRAM inputs and 14
from ``repair_antennas``) carries the index of its pin access pattern, and
the two runs swapped the labels 0 and 1 (226 and 271 diodes). Every
preferred access point of every instance is the same in both. So the top's
layout repeats through global routing, but its databases from grt.odb on can
differ in their bytes while the layout is the same. The release's list holds
sha256 only, so the base check cannot tell such a database from one whose
layout has changed. For the top, the GDS and the netlist are then the
judges, and a list written now carries a fingerprint of every database.

Checks added
------------

``scripts/layout_fingerprint.py`` hashes three parts of a database apart:
instances (with the die and the block pins), connections, and wires
(routed wires, special wires and global-route guides). Each is read from the
database's objects in sorted order, so it ignores the order of objects and
the text that the tools embed. It takes 11 s and 250 MB for the top's
final.odb (58 MB) at one thread. The stage list that ``make signoff``
writes now also names the machine and gives a fingerprint line for every
database, after the sha256 lines, which keep their old format. For the base
build it took 96 s for 36 files and 26 fingerprints, and its sha256 lines
equal the list that the build wrote with the old script.

``make base-check`` holds a build folder or a list to the release's list in
its order, up to ``BASE_UPTO`` (the top's final.gds by default). It names
the first entry that differs or is missing, and the fingerprint parts that
differ where both sides have them. ``make base-check-bad`` requires it to
fail on a list whose place.odb has the two flops mirrored (it names
``solve_part place.odb`` and the instances part) and on an empty build
folder (it names the missing synth.v).

What was run and what was not
-----------------------------

Run on this machine (AMD EPYC, family 23 model 1, avx2 and fma without
avx512f, glibc 2.41, OpenROAD 26Q2), all from the partition's pdn.odb
above: the stage with a database after each step 6 times at 8 threads, 2 at
4, 2 at 1 and 2 at 8 with the mask, the stage script as it stands 6 times
at 8 threads and once with the mask, and the split stage 4 times. At most
two trials ran side by side, while other builds used the machine. The top's
route stage ran twice.

The flow with the split was built once from an empty folder through both
levels' GDS. There, as in the top's trials, the partition's grt.odb too
differed from the release's in bytes while its route_first.odb, final.odb,
views and GDS equalled the release's, and the top's eco/antenna/final.odb
differed while its final.gds and netlist equalled the release's. Not run:
the partition's route stage twice, and the top's stages after grt.odb
twice. A
database written after each step adds memory traffic of its own, so those
trials are not the stage as it runs in the flow. The release's databases
are gone, so no fingerprint of them exists beyond place.odb, which the
trials gave again.

Commands, with ``REBUILD`` the rebuild's build folder, ``STUDY`` a scratch
folder outside the checkout, and the
Makefile's environment for the level (``LEVEL``, ``OUT``, ``SDC``,
``FLOW_DIR``, ``THREADS``, and for the top the partition views)::

    make base-check BASE_BUILD=REBUILD
    make base-check-bad
    openroad -no_init -exit -threads 8 $STUDY/place_steps.tcl
    openroad -no_init -exit -threads 8 $STUDY/route_grt.tcl
    GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA openroad -no_init -exit -threads 8 $STUDY/place_steps.tcl
    openroad -python -exit -threads 1 scripts/layout_fingerprint.py $STUDY/*/*.odb
    THREADS=8 python3 scripts/stage_checksums.py /var/cache/atria-ics/base-build --out build/base-build-checksums.txt

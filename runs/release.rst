Release
=======

Release 1.0 rests on the sign-off from an empty build at dd96d8e (record
"Sign-off from an empty build", runs ``signoff-solve_part-7``,
``signoff-atria_ics-5`` and ``flat-5``). On that build, after ``make
signoff``, we ran the release bars at both levels, each with its own output
folder and six threads, side by side::

    signoff run signoff/solve_part.toml --release -j 6 --out build/release-solve_part
    signoff run signoff/atria_ics.toml --release -j 6 --out build/release-atria_ics

Both passed (full lists in runs/release/)::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS solve_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS atria_ics: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone that holds the build lies outside the project's checkout, so
``lock`` had nothing to compare with there. In the checkout, on the same
commit's locked files, ``signoff lock`` printed::

    pass files: 0 of 2 locked files are missing or changed
    LOCK PASS

Both DRC runs noted that the kit's extra rules were not run, since the
release has over 10,000 cells, and that density was not checked. The kit's
stricter antenna deck read the top's GDS of the same build, with the
commands that ``make antenna-strict`` holds, run by hand before that target
was written::

    antenna report: 16 gates over the ratio of 200, 12 of them within 220, 4 beyond
      ratio  292.4 at 2108.85, 885.11 um
      ratio  292.4 at 2108.85, 887.075 um
      ratio  226.4 at 1375.655, 753.91 um
      ratio  226.4 at 1375.655, 755.51 um

Each gate is listed twice, once a finger. The worst lies inside ``u_part3``:
the input of ``hold4646``, a ``sg13g2_dlygate4sd3_1`` that the partition's
hold repair put on its input ``sv_current[158]``, 41 um from its pin edge.
The top's diode beside that pin joins the net only through a higher metal,
which this deck does not count. The next is an input of bank 1's SRAM
inside ``u_part2``. The same deck read 254.3 at most on the build of
098305c, at other gates. These are open, and the README lists them.

r40: DRC over the whole die, layout of release 1.3
==================================================

The sign-off command's drc group runs the flow's KLayout deck on a draw of 76
of the die's 378 windows of about 10 um (27 columns by 14 rows), and
``--seed`` draws others. As for the layout of r31 (run r33), we ran the drc
group alone on the layout of r38 with the 29 further seeds of r33, each with
its own ``--out``, and read each run's windows from its window GDS files with
``scripts/drc_windows.py``. The seeds ran on the build of r38, whose view
manifest the clean checkout of run r39 repeated, so its GDS holds the same
layout. The draw depends on the layout as well as the seed: seed 3 drew five
windows other than on the layout of r31.

Results
-------

================  ==========  ============  ===============  ================
run or seed       windows     violations    stock markers    GATE.ACTIVE.S.4
================  ==========  ============  ===============  ================
release run r39   76          0             53,873           0
3                 76          0             53,903           0
4                 76          0             54,194           0
6                 76          0             54,972           0
8                 76          0             54,753           0
11                76          0             55,544           0
14                76          0             54,446           0
15                76          0             54,525           0
20                76          0             53,491           0
22                76          0             54,577           0
25                76          0             54,243           0
37                76          0             54,355           0
51                76          0             54,924           0
54                76          0             55,315           0
55                76          0             54,120           0
61                76          0             52,646           0
70                76          0             54,738           0
78                76          0             55,543           0
79                76          0             52,670           0
86                76          0             54,163           0
89                76          0             55,640           0
90                76          0             55,529           0
93                76          0             52,699           0
113               76          0             53,374           0
202               76          0             54,981           0
236               76          0             54,515           0
243               76          0             51,646           0
246               76          0             53,772           0
250               76          0             53,379           0
251               76          0             54,072           0
================  ==========  ============  ===============  ================

Every run passed with no violation. The markers in the rules that stock
blocks also break are counted by the command and not judged. Every run counts
them in 14 rules, where 19 runs on the layout of r31 counted 15: no run finds
a marker of GATE.ACTIVE.S.4, the rule whose markers lay inside the three
``AO211x2`` cells of r31, since synthesis and repair no longer use that cell.

The release run and 29 seeds, 30 draws in all, checked 367 of the 378
windows, the same windows as on the layout of r31. The map is
``r40_drc_map.txt``. The 11 windows left lie over the two log SRAMs on the
west edge (rows 5 to 8 of columns 0 and 1, rows 4 and 10 of column 1 and row 3
of column 0), which no draw reached on either layout. The SRAMs have no layout
of their own here and are checked as black boxes at their pins.

What was not checked
--------------------

* The 11 windows over the log SRAMs (listed above). No trial draws were made
  for them on this layout.
* Rules that stock blocks break, whose markers the command counts and does not
  judge.
* The coverage holds for the layout of r38 only.

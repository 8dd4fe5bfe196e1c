r33: DRC over the whole die, layout of release 1.2
==================================================

The sign-off command's drc group runs the flow's KLayout deck on a draw of 76
of the die's 378 windows of about 10 um (27 columns by 14 rows), and
``--seed`` draws others. As for r27 (run r29), we ran the drc group alone on
the layout of r31 with further seeds, each with its own ``--out``, and read
each run's windows from its window GDS files with ``scripts/drc_windows.py``.
That script now places a window file on the grid by the area with which its
shapes overlap each grid window. The median of the shapes' centres, used in
r29, put window 75 of seed 4 and window 59 of seed 6 into the next column on
this layout, whose cells stand at one side of those windows. The new method
gives the same lists as the old one for all 23 seeds of r29.

The 23 seeds of r29 were run first. Trial draws, stopped once their window
files were written, then looked for seeds that reach the windows still
missing, and those seeds were run in full.

Results
-------

================  ==========  ============  ===============  ================
run or seed       windows     violations    stock markers    GATE.ACTIVE.S.4
================  ==========  ============  ===============  ================
release run r32   76          0             55,225           1
3                 76          0             56,125           0
4                 76          0             55,906           0
6                 76          0             56,905           0
8                 76          0             55,932           2
11                76          0             55,759           2
14                76          0             54,189           1
15                76          0             56,106           2
20                76          0             55,514           1
22                76          0             56,973           2
25                76          0             56,185           3
37                76          0             55,704           1
51                76          0             57,527           0
54                76          0             57,909           1
55                76          0             56,154           1
61                76          0             54,022           1
70                76          0             55,769           2
78                76          0             57,858           1
79                76          0             54,291           0
86                76          0             55,807           1
89                76          0             57,400           0
90                76          0             55,682           0
93                76          0             54,635           3
113               76          0             54,550           1
202               76          0             55,149           0
236               76          0             54,716           0
243               76          0             54,595           1
246               76          0             54,858           1
250               76          0             54,672           0
251               76          0             55,684           1
================  ==========  ============  ===============  ================

Every run passed with no violation. The markers in the rules that stock
blocks also break are counted by the command and not judged.

The release run and 29 seeds, 30 draws in all, checked 367 of the 378
windows. The 23 seeds of r29 with the release run reached 361, and seeds 202,
236, 243, 246, 250 and 251, found by 72 trial draws (seeds 201 to 272), six
more. The map is ``r33_drc_map.txt``.

The 11 windows left lie over the two log SRAMs on the west edge, in columns 0
and 1: rows 5 to 8 of both columns, rows 4 and 10 of column 1 and row 3 of
column 0. None of the 96 distinct draws, full or trial, reached them. In r29
all 16 windows of those columns in rows 3 to 10 and six windows over other
SRAMs were taken as never drawn after 64 draws. On this layout five of them
and all six of the others were drawn, so the command does draw windows over
SRAMs, only rarely. The SRAMs have no layout of their own here and are checked
as black boxes at their pins.

A new stock rule
----------------

The release run and 19 of the 29 seeds count their stock markers in 15 rules,
against 14 on the layout of r27. The 15th is GATE.ACTIVE.S.4, with three
distinct markers over all runs, one to three in each of those runs. Each lies
0.091 um inside one of the three ``AO211x2`` cells of the layout
(``remap13467``, ``remap18108`` and ``remap20215``, R and SLVT, in N and FS
orientation), at the same place in the cell, so it comes from the cell's own
layout. Setup repair put these cells in when it remapped gates, and the layout
of r27 had none. The command does not judge the rule. Barring ``AO211x2`` from
repair would remove the markers, but it changes the layout and was not done in
this release.

What was not checked
--------------------

* The windows over SRAMs that no draw reaches (listed above).
* Rules that stock blocks break, whose markers the command counts and does not
  judge, among them the three GATE.ACTIVE.S.4 markers inside ``AO211x2``.
* The coverage holds for the layout of r31 only.

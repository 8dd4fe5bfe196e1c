r29: DRC over the whole die
===========================

The sign-off command's drc group runs the flow's KLayout deck on a draw of the
die's 10 um windows: 76 of the 378 windows of this 264.6 x 132.3 um block in one
run (27 columns by 14 rows), and ``--seed`` draws others. The report names no
window, so each run's windows were read from the window GDS files that it
leaves in its folder, with ``scripts/drc_windows.py``, which places each file
on the grid by the centre of its shapes.

We ran the drc group alone with further seeds, each with its own ``--out``,
until every window that the command draws had been checked once. Seeds were
chosen from trial draws, which were stopped once their window files were
written, so that each full run added the most windows not yet checked.

Layout of release 1.2 (r27)
---------------------------

The release run r28 and 23 further seeds, 24 draws in all, checked 356 of the
378 windows. Every run passed, with no violation; the markers in the rules
that stock blocks also break (54,312 to 58,671 a run) are not judged.

================  ==========  ===============  =============
run or seed       windows     violations       stock markers
================  ==========  ===============  =============
release run r28   76          0                54,749
3                 76          0                56,762
4                 76          0                55,211
6                 76          0                57,428
8                 76          0                56,844
11                76          0                57,645
14                76          0                55,988
15                76          0                57,001
20                76          0                56,545
22                76          0                56,620
25                76          0                56,550
37                76          0                55,974
51                76          0                57,255
54                76          0                56,914
55                76          0                55,801
61                76          0                55,688
70                76          0                57,031
78                76          0                56,668
79                76          0                55,022
86                76          0                56,985
89                76          0                58,671
90                76          0                57,181
93                76          0                54,312
113               76          0                55,247
================  ==========  ===============  =============

The 22 windows left are never drawn. Beside the 24 full runs, 40 trial draws
on the same layout drew none of them, so the command leaves them out of its
draw. Each lies over an SRAM: 16 over the two log SRAMs on the west edge (columns
0 and 1, rows 3 to 10) and six over the data1, data2 and data6 SRAMs
(columns 7, 9 and 23).
The SRAMs have no layout of their own here and are checked as black boxes at
their pins. The map is ``r29_drc_map.txt``.

Layout of release 1.1 (r24)
---------------------------

Before the layout of r27 was final, seeds 4, 8 and 13 ran on the layout of
r24, beside the 76 windows of its release run r25. All three passed with no
violation. That layout was not covered further.

What was not checked
--------------------

* The 22 windows over SRAMs, which no draw of the command reaches.
* Rules that stock blocks break, whose markers the command counts and does not
  judge.
* The draws of one seed differ by a few windows between the two layouts (70 to
  73 of 76 in common), so the coverage above holds for the layout of r27 only.

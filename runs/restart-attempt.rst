=====================================
Restart attempt on the rank-2 control
=====================================

The range study's rank-2 control has eigenvalues 1 and 1/300, and the rest
are 0. It flags columns 2 and 3 in only 46 and 49 of 50 draws, which is one
of the study's listed misses. This record finds what limits it and tries one
different restart. Nothing in the block, the bench or the cases changes, and
the model's arithmetic did not change. Both runs were on the work tree of
commit c4de854.

What ran
========

================================================= ===== ==========================================
command                                           time  prints
================================================= ===== ==========================================
``python3 model/restart_attempt.py --pivots``     3 s   Mn, the floor and column 1's pivot in
                                                        every iteration of the six rank-2 draws
                                                        whose first iteration flags column 1,
                                                        with release 1.1 from a cold start
``python3 model/restart_attempt.py``              49 s  the range study's rows for three
                                                        restarts
================================================= ===== ==========================================

The second run takes every draw of the range study, with seed 1 and 50 draws
a row, which are the draws of ``make check-range``. It runs each draw three
ways. The first is release 1.1's restart, in which a degenerate column takes
the same column of V0. The second is the attempt. From iteration 1 on, a
degenerate column takes V0's column with rows (j + 4t) mod 16 in iteration
t, and iteration 0 of a warm report still starts from V0 itself. The third
is the attempt with a floor of Mn / 2^22 for every column whose start vector
came from a restart, the warm report's start included. The script checks
that its first way gives the 12 listed figures of ``eig_range.py``, and it
does.

``make check-range`` printed the same tables and verdict lines, byte for
byte, before and after the change. It took 31 to 38 s.

The limit
=========

After iteration 0, column 0 is a unit vector along the dominant eigenvector
and holds the largest diagonal, so Mn is about the dominant eigenvalue
squared. A restarted column is also of unit length, so its pivot is about
(1/300)^2 = 2^-16.5 of Mn times the share of its energy along the 1/300
eigenvector.

The ``--pivots`` run shows that this share is 0.002 to 0.101 in the six draws
that lose column 1. From iteration 1 on, column 1's pivot reads -1 to 3 LSBs
against a floor of 2 to 7 LSBs, with Mn between 2^20.3 and 2^22.0. Draw 46
comes closest, with a share of 0.101 and pivots of 2, 3 and 2 against a
floor of 3. The pivot would pass only with a share above about 0.17. Over
these 50 draws, 15 of V0's 200 columns have that much, so a fixed or rotated
start vector passes only by chance.

Figures
=======

The table gives the second run's counts in draws of 50. "Flagged" counts the
draws that flag a column with no eigenvalue behind it, where the target is
50. "Found" counts the draws that find a column with an eigenvalue behind
it. Where the rows at p = 0 and 4, cold and warm, differ, the table gives
the range.

=============================================== =========== =========== ===============
row                                             release 1.1 rotated     rotated, floor
                                                                        2^-22 restarted
=============================================== =========== =========== ===============
rank 2, columns 2 and 3 flagged                 46 49       47 49       41 to 50
rank 2, column 1 found                          44          45          50
rank 2, mean iterations at p 4, cold and warm   3.20 2.08   3.22 2.08   3.46 2.22
rank 3, column 3 flagged, limit 1               41 cold,    41 cold,    41
                                                50 warm     50 warm
rank 3, column 3 flagged, limits 2 and 4        50          50          42 to 50
rank 3, mean iterations at p 4, cold and warm   3.82 2.02   3.82 2.02   3.88 2.16
rank 1, K 2, column 1 flagged                   50          50          46 to 50
rank 1, K 4, columns 1 to 3 flagged             50          50          46 to 50
rank 1, mean iterations at p 4, cold (K 2, 4)   3.00 3.00   3.00 3.00   3.06 3.20
1/300, weakest column found                     49          49          50
1/1000, weakest neither found nor flagged       0           0           11 cold, 7 warm
every other rank-4 row                          the study's equal       equal
=============================================== =========== =========== ===============

Before this run we expected 47 and 49 flagged and a cold mean of 3.22 for
the rotated restart, and these figures match. With the floor of 2^-22 we
expected column 1 found in 48 to 50 draws, the rank-3 control's column 3
down to 41 and the rank-1 control's column 1 down to 49. Here column 1 is
found in all 50 draws and the rank-3 control falls to 41 (limit 1, warm),
but the rank-1 controls fall as low as 46. The rank-2 control's own empty
columns also fall, to 41.

Conclusion
==========

The rotated restart wins one draw of column 2 (46 to 47) and costs 0.02
iterations cold. The study would fail it, since the listed cold mean of 3.20
gets worse. A unit start vector that does not know the channel stays below
the floor in most draws, however it is rotated. The floor of Mn / 2^22 is 0,
since Mn is below 2^22, so a restarted column passes on any positive pivot.
It finds column 1, but it also passes the one-LSB rounding pivots of empty
columns, in every control and at 1/1000. Neither change is taken. Release
1.2's restart and floor stay, and the rank-2 rows stay listed at 46, 49, 3.20
and 2.08.

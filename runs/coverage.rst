Coverage of the RTL by the bench
================================

Run: ``signoff run signoff/citron_bic.toml --only coverage -j 3``, before on commit 05ec2e4 with the eight runs, after
on commit 2f8296a with the arithmetic units' pipelining in progress in the working tree and the nine runs (the line and
branch totals moved a little with those edits).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - limit
   * - lines
     - 88.6% (1,273 of 1,437)
     - 94.8% (1,372 of 1,447)
     - 90%
   * - branches
     - 81.9% (774 of 945)
     - 91.8% (872 of 950)
     - 90%

Most of what was missing were table entries of the fitter and the lock-in. The pilots sat on bins that are multiples
of 4, eight bins apart, so a fit read two entries of the reciprocal table and the derotator four of its cosine table.
The new spans run reaches reciprocal entries 1 to 53 and every cosine entry, and the switch run now reaches the restart
in which an underrun and a clock switch fall together. What is still not reached is listed, with the reasons, in the
testbench plan under Coverage.

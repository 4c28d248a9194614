Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, in ps. Areas are
standard-cell area in um2. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - r01
     - b2fe297
     - vcn_tile
     - synthesis at depths 4, 5, 6
     - -
     - -
     - -
     - -
     - -
     - 2,994 / 3,285 / 3,365
     - r01_depth.rst

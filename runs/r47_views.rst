r47: hand-off views of the seven databases
==========================================

The views of each release were built from run r46's databases (commit
f286dc1, the four unchanged ones byte for byte run r45's) with ``make
views``, ``make eco1-views``, ``make compact-views``, ``make
compact-eco1-views``, ``make fast-views``, ``make lp-views`` and ``make
long-views``, and each target's views check passed. The check's self-test
(``check-views-selftest`` with each release's prefix) passed on all seven.

::

    VIEWS PASS: 104 ports in the LEF and 3 models, FF faster than SS   (each of the seven)
    the views check rejects a missing pin and a fast model as slow as the slow one   (each of the seven)

Clock tree paths in the timing models, early to late at a 20 ps edge (ps):

.. list-table::
   :header-rows: 1

   * - release
     - SS
     - TT
     - FF
   * - 1.0
     - 212.3 to 294.5
     - 161.1 to 220.0
     - 130.6 to 183.4
   * - 3.0
     - 217.5 to 302.1
     - 165.7 to 228.9
     - 134.9 to 187.8
   * - 4.0
     - 223.6 to 314.6
     - 166.7 to 236.8
     - 133.4 to 194.9
   * - 5.0
     - 217.6 to 306.5
     - 159.4 to 233.4
     - 124.2 to 194.8

The views are build outputs and are not committed.

Runs
====

Each row is a run of the flow on the RTL of the named commit, at the slow corner with scan
flops, clock gates, 5% OCV and 3% setup uncertainty. Area is standard cells without fill plus the
1.155 mm2 of macros. A dash is a figure that the stage does not give. The records beside this file
explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - trial placement, 0ba2786
     - placement
     - -1.330
     - -2.482
     - -
     - -
     - -
     - 2,330,662
   * - trial placement, between 4b4e40a and 806ac09
     - placement
     - -0.293
     - -1.927
     - -
     - -
     - -
     - 2,331,154
   * - placement on the final outline, 5fb9a5d
     - placement
     - -0.136
     - -0.477
     - -
     - -
     - -
     - 2,311,219
   * - placement after the step 1.0 fix, 7d92c69
     - placement
     - -0.569
     - -7.006
     - -
     - -
     - -
     - 2,335,398
   * - CI run, e169851
     - placement
     - -0.098
     - -0.098
     - -
     - -
     - -
     - 2,334,264

==========
Run record
==========

Each run that decided something has a record beside this table. Slack is in
ns at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of setup
uncertainty; hold is at the fast corner once a clock tree exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - synthesis at GUIDE_BITS 7, 8, 9
     - estimate +0.01
     - -
     - -
     - -
     - -
     - 531,300 (at 9)
     - ``r01_first_synthesis.rst``
   * - r02
     - detailed placement, scan, spares
     - +1.00 (ideal clocks)
     - 0.00
     - not judged
     - 0
     - -
     - 674,800
     - ``r02_placement.rst``
   * - r03
     - RTL bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r03_function.rst``

The reference model's error report is ``model_report.txt``, made by
``model/error_report.py``.

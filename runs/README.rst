Runs
====

Each row is a run that decided something. Slacks are at the slow corner in the
``func`` mode unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `01 <01-synthesis.rst>`_
     - synthesis
     - +0.20 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 603,282
   * - `02 <02-placement.rst>`_
     - detailed placement
     - 0.000 (ideal clocks)
     - 0.000
     - not timed
     - 0
     - not run
     - see record
   * - `03 <03-function.rst>`_
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

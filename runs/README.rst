Runs
====

Each row is one run of the flow or the sign-off command. A run on a working
tree names the commit it started from and says so. Records of the runs that
decided something are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 10 12 8 8 8 10 20

   * - Date and time (UTC)
     - Tree
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
     - Record
   * - 2026-12-21 08:04
     - d481be6.. working tree, outline 202 µm
     - placed
     - −81.6
     - −8,408
     -
     -
     -
     - 10,283
     - ``002-outline.rst``
   * - 2026-12-21 08:29
     - c5bc06e working tree, outline 219 µm
     - placed
     - −89.0
     - −7,795
     - +12
     -
     -
     - 10,283
     - ``001-first-synthesis.rst``, ``002-outline.rst``
   * - 2026-12-21 08:33
     - 8d04901 working tree
     - sign-off lock, design, bench
     -
     -
     -
     -
     -
     -
     - bench figure 0.727

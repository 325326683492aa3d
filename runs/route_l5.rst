First routed block and a first whole sign-off run
=================================================

The placed design of place_l5.rst went through the clock tree and global and detailed routing in about two minutes
on eight threads. The router finished with no violation, and the routing stage reported +8.2 ps setup and +7.7 ps
hold at its own corner.

A whole sign-off run (``signoff run signoff/chp.toml``, six cores) was then made on that routed DEF and the
netlist it came from, with the configuration of commit c142758 plus the port entries of 95e4e5a. The timing check
extracted parasitics afresh and timed both modes at SS and FF with 5% OCV and the 10% macro derate. Its reports
gave these worst slacks (paths into the macros rest on their typical-only views, so those are estimates)::

    func  SS  setup  +26.0 ps   hold  +21.3 ps
    func  FF  setup +147.4 ps   hold   +8.2 ps
    shift SS  setup +530.2 ps   hold  +21.3 ps
    shift FF  setup +675.4 ps   hold   +8.2 ps

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - cause and fix
   * - placement, size, grid, macros, parasitics, corners, electrical, slack (36 items)
     - pass
     -
   * - equiv, coverage, bench
     - pass
     -
   * - structure
     - fail
     - 14 unread AHB inputs (byte address, hsize, htrans[0], hwdata[31:24]) were not listed; listed with their
       reason in 6aa64bc
   * - crossings
     - fail
     - the handshake and reset crossings had no entries; listed with their schemes in 6aa64bc
   * - power, ir
     - error
     - the workload named a run without its seed; corrected in 6aa64bc, not rerun
   * - drc, lvs
     - error
     - no GDS is built yet
   * - rtl
     - fail
     - 84 status-handshake registers differ: the RTL in the working tree had moved on from the netlist under test

Not judged in this run: whether the remaining checks (gatesim, mutants, clocks and the rest) pass, since the run
had not finished when this record was written, and the routed DEF in its folder was rebuilt while it ran.

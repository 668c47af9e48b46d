r03: first whole sign-off run
=============================

The layout of r02, rebuilt through make at eight threads, went through
``signoff run signoff/cfeb.toml`` with every check. It took about
21 minutes. The verdict was SIGNOFF FAIL, but every check that failed
outright failed only on a pending row that nothing was left under, and
the real misses were few.

Misses and causes
-----------------

::

    OPEN  parasitics  4 of 40283 loaded nets have no or partial parasitics:
          clknet_7_3__f_clk, clknet_7_5__f_clk,
          u_capture_u_history_g_layer[2]_u_memory_u_macro_clk1_clock_1, ...
    OPEN  electrical  slew: u_scan_port.g_chain[0].u_gate/B 0.8429 ns (at most 0.75)
          port_buffers: 41 ports meet logic with no buffer or pad between
    OPEN  power, ir   the parasitics do not fit the layout
    OPEN  drc         rule/npc.2: 3 markers
    OPEN  mutants     24 of 30 caught (at least 26)

- The clock tree stage named the buffers that it hangs SRAM clock pins on
  after the macro's instance path, brackets included. Extraction wrote
  those names in a form that did not match the netlist, so four clock
  nets lost their parasitics and power could not be computed. The stage
  now replaces brackets in the names it makes.
- Placement buffered no port. It now runs buffer_ports, and inserts
  buffers by name on ``scan_mode`` and the scan outputs, which the
  functional constraints hold constant and buffer_ports skips. The long
  ``scan_mode`` net then no longer breaks the slew limit, and repair
  after global routing keeps a 20% slew margin.
- Each npc.2 marker sat between an ``and2_0`` and a cell one site to its
  right. The cell is now barred in synthesis and repair.
- The mutant survivors are being answered by sharper bench cases.

Figures
-------

::

    bench_trigger_latency=10 bench_capture_cycles=55 bench_event_cycles=100
    synth_cells=28990 core_area_um2=3.6836e+06 cell_area_um2=4.3684e+05
    setup_slack_ns=1.0939 hold_slack_ns=0.05364

Checks that passed in this run included equivalence, the RTL check,
structure, crossings, placement, macros, grid, routing, antenna, LVS,
slack in both modes at every corner, clocks, sdc, constrained,
exceptions, gate-level simulation, coverage and the goals.

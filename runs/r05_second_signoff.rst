r05: second whole sign-off run
==============================

The layout with port buffers, the clock pin at the middle of the north
edge and ``and2_0`` barred (commits 6ee3d90 and 5eb4f80, built at six
threads, tree still built with timing) went through a whole sign-off
run. It took about 23 minutes.

Of the checks, 27 passed, among them DRC, LVS, routing, antenna, slack in
both modes at every corner, parasitics, power and IR:

::

    PASS  drc          3 of 3 items passed, 1354 s
    PASS  lvs          175 of 175 items passed, 1326 s
    PASS  ir           2 of 2 items passed, 629 s
    figures: setup_slack_ns=1.0541 hold_slack_ns=0.045818 power_mw=112.59
             ir_drop_pct=0.288 clock_latency_ns=3.456 clock_slew_ps=132.4

What failed:

- ``electrical``: the ``scan_mode`` net reached 1.29 ns of slew at ss at
  the scan output gates, against 0.75 ns. The port buffer was there, but
  the functional constraints hold ``scan_mode`` at 0, and repair skips a
  net that case analysis holds. The layout flow now leaves ``scan_mode``
  open, as it already did ``scan_en`` and the chain inputs.
- ``mutants`` and ``record`` failed only on pending rows that nothing was
  left under: the sharper bench caught 26 of 30 and 17 of 20 by then, and
  the run wrote ``runs/signoff.csv``.

The own clock check on this layout read 3.584 ns at ss for the latest
register, over the 3.5 ns limit, which the sign-off command does not
judge. That led to the change of the tree build in r06.

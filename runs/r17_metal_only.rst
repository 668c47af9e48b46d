r17: the clamp from spares, and the all-layer clamp on the new base
===================================================================

Both ECO revisions were built on the released base of r16 (commit
f78202d) with ``make eco metal`` at four threads.

All-layer revision
------------------

``flow/eco.tcl`` now takes its cone analysis and clamp wiring from
``flow/eco_clamp.tcl``, which the metal-only stage shares. On the base of
release 1.1 the split script wrote the same DEF, netlist and reports as
before. On the new base it adds four cells:

::

    added 4
      eco_clamp_inverter_0 sky130_fd_sc_hd__inv_1
      eco_clamp_majority sky130_fd_sc_hd__maj3_1
      eco_strip_buffer_0 sky130_fd_sc_hd__buf_8
      eco_strip_buffer_1 sky130_fd_sc_hd__buf_8
    ECO cells: 4 added, 0 removed, 0 resized, 0 moved; added and moved 4 of 200

The clamped strip is {s2, ~s2, majority(s0, s1, s2)}. On this placement
the cone reads strip bit 1 only in complemented form, which the clamp
takes from strip bit 2 itself, so the inverter that release 1.1 needed for
the true form is not made. Both strip copies that feed the majority cell
were over the slew target at its inputs, so each got a source buffer.

Metal-only revision
-------------------

``flow/eco_metal.tcl`` takes every clamp cell from a free spare, cuts its
inputs off the group's tie net and routes only the nets whose pins
changed. The stage takes about 10 s.

::

    role                     spare                  cell                       group              distance
    eco_clamp_inverter_0     spare_window_1_g1      sky130_fd_sc_hd__inv_2     window_1               44.3
    eco_clamp_majority       spare_window_1_g10     sky130_fd_sc_hd__maj3_1    window_1               63.3
    eco_strip_buffer_0       spare_strip_1_g2       sky130_fd_sc_hd__buf_8     strip_1                16.0
    eco_strip_buffer_1       spare_strip_0_g2       sky130_fd_sc_hd__buf_8     strip_0                30.3

    metal ECO cells: 0 added, 0 removed, 0 resized, 0 moved
    routing: 16 nets rerouted (4 of them moved by the router), 0 removed, 0 router violations
    met5 and via4: 3543 shapes, unchanged

The inverter stands 44 um from where the all-layer revision puts its cell,
so the placement estimate of an ``inv_1``'s output slew was over 0.5 ns and
the ``inv_2`` of the same group was taken. The 12 nets with changed pins
are the three tie nets of the groups used, the two strip nets, the copies
of the strip bits and the clamp's own nets. Incremental global routing
found two antenna violations and cured them with one jumper and no
diode.

Checks of the change
--------------------

========================================== ==================================================
Check                                      Result
========================================== ==================================================
``make metal-equiv``, against the patched  equivalent; register by register 17,543 points,
RTL and the patched synthesis              0 differ
``make metal-cone``, against the base      32,668 points, 4 differ, all data inputs of
                                           ``u_capture.u_copy.window_start``
``make eco-equiv``, the all-layer revision equivalent; 17,543 points, 0 differ
``make eco-cone``                          17,543 points, 4 differ, the same four
``make supply-wires-check``                VDD and VSS special wires and vias equal, met1
                                           272/273, met4 241/236, met5 53/52 segments
``make mask-list``                         pass, 8 masks changed (mcon, met1, via, met2, via2,
                                           met3, via3, met4), li1 digest differs but its
                                           geometry is equal
========================================== ==================================================

The cone check of the metal-only revision compares more points because it
compares the two layouts, whose spare flops and cut spare outputs show up
on both sides, and not the two syntheses.

To see the mask list fail, it was run against the all-layer revision
(``make mask-list MASK_REVISION=build/cfeb_eco``):

::

    changed masks: nwell.label, pwell.label, diff, poly, licon1, li1.label, li1.pin, li1, mcon, met1.label,
      met1, via, met2, via2, met3, via3, met4, 83/44, npc, pwell.pin, 236/0
    digest differs, geometry equal: nwell.pin, nwell, met1.pin, hvtp, areaid.sc, nsdm, psdm, prBoundary
    FAIL  layers below mcon differ by geometry: nwell.label, pwell.label, diff, poly, licon1, li1.label,
      li1.pin, li1, 83/44, npc, pwell.pin, 236/0

The four new cells take over fill positions, so the wells and implants
that the fill had drawn are unchanged by geometry, but diffusion, poly,
contacts and li1 are not.

A first run of that comparison was pointed at the all-layer folder through
``METAL_DIR``, and the metal-only stage's rules then rebuilt the metal-only
revision into ``build/cfeb_eco``. That run compared nothing new. The
comparison target now takes its folder from ``MASK_REVISION``, and the
all-layer revision was rebuilt before it was signed off.

r16: spare cells in the base, and the tree on their placements
==============================================================

The placement stage now creates the spare groups of the flow settings after
global placement (doc/spec.rst, Spare cells). Every group changes the
placement that the tree builder sees, and the tree of release 1.1 had only
0.255 ns of margin to the 3.5 ns limit (R14), so the tree was built again
on six placements with spares. Each row below is a whole build to GDS at
four threads, judged by the tree stage's trials on global routes and then
by ``make clock-check`` on the extracted layout.

Placements
----------

==== ======================================== ========= ========== ==========
Try  Spare grid                               Groups    Spare area Start
==== ======================================== ========= ========== ==========
s1   5 x 14, no pocket groups                 78        5,390 um2  47.7%
s2   5 x 14 staggered by half a pitch         78        5,390 um2  47.7%
s3   4 x 17 staggered                         76        5,244 um2  47.6%
b1   5 x 14, pocket groups at the grid rows   82        5,630 um2  47.7%
b2   5 x 14, pocket groups evenly spaced      82        5,630 um2  47.7%
b2x  as b2, with 30 further trials            82        5,630 um2  47.7%
==== ======================================== ========= ========== ==========

The floorplan check of s1 found a register 110.1 um from its nearest group
(``u_formatter.read_queue[3][28]``). It stood in the pocket east of the
event buffers, which are narrower than the history macros, so the grid
over the logic column left that area 120 um wide without a group. b1 added
one group in the pocket for each grid row that crosses it, and b2 spread
the same four groups evenly over the pocket's height:

::

    b1  largest distance from a logic column register to its nearest spare group
        86.3 um (u_capture.u_copy.read_address[7] to col_10_p, over 6612 registers)
    b2  largest distance from a logic column register to its nearest spare group
        70.9 um (u_formatter.group_queue[3][59] to col_12_1, over 6612 registers)

Trial tables
------------

Each trial is one build of the tree, judged at ss on a global route of the
whole design. The stage keeps the first trial within 3.35 ns, or the best.

==== ====== ========== ======= ======= ======= ================== =========
Try  Trials Over 3.5   Best    Median  Worst   Kept               Own check
                                                                  at ss
==== ====== ========== ======= ======= ======= ================== =========
s1   8      7          3.147   3.705   4.364   32 sinks, 140 um,  3.064
                                               0.27 ns
s2   30     27         3.362   3.762   4.317   32, 80, 0.27       3.219
s3   30     26         3.360   3.704   4.530   24, 100, 0.27      3.262
b1   7      4          3.343   3.553   4.583   32, 140, 0.25      3.285
b2   30     27         3.404   3.759   4.609   24, 120, 0.23      3.376
b2x  44     36         3.149   3.710   4.609   28, 80, 0.27       3.152
==== ====== ========== ======= ======= ======= ================== =========

The spread over trials of one placement is as wide as before (3.15 to
4.61 ns), and the best trial moved by 0.26 ns between placements that
differ only in where 82 small groups stand. b2 was the only placement
whose groups reach every register within 75 um, and none of its 30 trials
reached the aim. Since the builder is chaotic rather than biased, more
samples are the remedy: the tree stage now tries leaf sizes of 28 and 40
sinks after the first 30 trials, and only when none of those met the aim,
so placements that met it keep their tree. On b2 the 31st trial
(28 sinks, 80 um, 0.27 ns) gave 3.149 ns.

Layouts
-------

==== ============= ========= ========= ============ ========== ============ ==========
Try  Latest sink   at ff     Tree pin  Global route Setup, ss  Hold, ff     Register
     at ss (ns)    (ns)      slew, ss  edges        (flow)     (flow)       distance
==== ============= ========= ========= ============ ========== ============ ==========
s1   3.064         1.135     0.484     13           +0.57      +0.13        110.1 um
s2   3.219         1.179     0.453     6            +0.65      +0.07        122.4 um
s3   3.262         1.209     0.409     9            +0.34      -0.02        110.1 um
b1   3.285         1.207     0.406     2            +0.60      0.00         86.3 um
b2   3.376         1.234     0.403     7            +0.45      +0.09        70.9 um
b2x  3.152         1.157     0.478     12           +0.57      +0.07        70.9 um
==== ============= ========= ========= ============ ========== ============ ==========

Every edge over the adjusted capacity had free tracks, and every layout
routed with 0 violations. s3's hold miss and b1's zero were input paths
(``fc_bc0`` to ``u_capture.u_packer.bc0``) whose register clock arrives
0.13 ns after the mean that the port budgets refer to. b2x is kept: it
meets the 3.3 ns aim at ss with 0.35 ns to the limit, reaches every
register of the logic column within 75 um, and has the flow's margins of
the other tries. Its 12 global-route edges over the adjusted capacity
(with free tracks) stay against the aim of none. Its skew at ss is
0.562 ns, the largest of the six, which the hold repair absorbs.

Base record
-----------

``make base-record`` wrote eco/base_record.txt from b2x at f78202d:

::

    wrote eco/base_record.txt: base f78202d3ea281f6fd1c4136692097ffb3818c7a5,
      118593 components of 190 masters, 36 base layers

To see the check fail, the full mix in a scratch checkout was given a
second ``maj3_1`` and the base rebuilt there (2 min 37 s to GDS, 934 spare
cells instead of 930). ``make base-record-check`` then failed:

::

    FAIL  components: 118593 recorded, 118575 now, digest differs
    FAIL  master sky130_fd_sc_hd__a2111o_1: 6 recorded, 5 now, digest differs
    ...
    FAIL  layer 236/0: 40973 recorded, 41005 now, digest differs
    base layers check: 191 items differ from the base of f78202d3ea281f6fd1c4136692097ffb3818c7a5
    make: *** [flow/release.mk:20: base-record-check] Error 1

One more group changes the placement of everything around it, so every
master and every layer below mcon differs, as R15 foresaw.

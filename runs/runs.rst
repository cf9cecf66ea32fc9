Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner (SS, 0.63 V, 100 C) in ``func`` mode with 5% derates and placement
parasitics, with ideal clocks before the clock tree and propagated clocks
after it. Hold is at the fast corner. Area is standard-cell area without
the RAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - part-1
     - brt_part
     - Global placement, core 187.38 x 124.20 um
     - not recorded
     - not recorded
     - not recorded
     - under 0.1
     - not routed
     - about 4,700
     - Partition outline
   * - part-2
     - brt_part
     - Detailed placement, core 180.90 x 119.88 um
     - 0.000 (+0.4 ps)
     - 0.000
     - +0.011
     - under 0.1
     - not routed
     - 4,716
     - Partition outline
   * - part-3
     - brt_part
     - Detailed placement on the RTL with role-based lease pairs, supplies
       joined after placement
     - 0.000 (worst slack +14.3 ps)
     - 0.000
     - +0.011
     - under 0.1
     - not routed
     - 4,719
     - Partition outline
   * - top-1
     - brt_top
     - Global placement, stopped at overflow 0.645
     - not timed
     - not timed
     - not timed
     - 0.645
     - not routed
     - 2,845
     - Top placement
   * - top-2
     - brt_top
     - Global placement with fences
     - not repaired
     - not repaired
     - not repaired
     - 0.023
     - not routed
     - 2,845
     - Top placement

   * - top-3
     - brt_top
     - Detailed placement with scan, repeaters and repair
     - -0.611 (top's own phy_clk paths)
     - -144.8
     - not run
     - under 0.1
     - not routed
     - not recorded
     - Top placement
   * - top-4
     - brt_top
     - Detailed placement, link registers fenced, M6 wire estimate
     - -0.066 (top's own phy_clk paths)
     - -5.3
     - not run
     - 0.099
     - not routed
     - not recorded
     - Top placement

   * - part-4
     - brt_part
     - Clock tree; repair stopped
     - -0.314 at the start of repair
     - -26.0
     - not reached
     - 
     - not routed
     - not recorded
     - Partition clock tree
   * - part-5
     - brt_part
     - Clock tree and repair, always-on gates as generated clocks
     - -0.003
     - not recorded
     - -0.144 (bogus, see the record)
     - 
     - not routed
     - not recorded
     - Partition clock tree
   * - part-6
     - brt_part
     - Clock tree and repair with the always-on gates open; global routing
       stopped on overflow
     - -0.024
     - -0.73
     - -0.033
     - 478 gcells
     - not routed
     - 54.2% utilisation
     - Partition clock tree, partition global routing
   * - part-7 to part-11
     - brt_part
     - Global routing with lower reserves; detailed routing refused
     - as part-6
     - as part-6
     - as part-6
     - 27 to 298 gcells, 5 in part-11
     - not routed
     - as part-6
     - Partition global routing
   * - part-12
     - brt_part
     - Global routing with a 5% reserve; detailed routing started at the end
       of the session
     - as part-6
     - as part-6
     - as part-6
     - 0
     - not recorded
     - as part-6
     - Partition global routing
   * - top-5
     - brt_top
     - Clock tree against the placed partition's views; stopped
     - not timed
     - not timed
     - not timed
     - 
     - not routed
     - not recorded
     - Top clock tree (below)
   * - top-6
     - brt_top
     - Clock tree against the post-tree partition views; repair running at
       the end of the session
     - -1.79 at the start of repair
     - -148.7 at the start of repair
     - not reached
     - 
     - not routed
     - 25,269 cells after placement
     - Top clock tree (below)
   * - part-13
     - brt_part
     - Detailed routing with the router's 64 iterations; stopped at the
       11th with 46 violations, two hours in
     - as part-6
     - as part-6
     - as part-6
     - 0
     - 46
     - as part-6
     - Partition routing
   * - part-14
     - brt_part
     - Detailed routing stopped after the 10th iteration, then fill, GDS,
       extraction and the first whole sign-off (extracted parasitics)
     - -0.053
     - -2.42
     - -0.011
     - 0
     - 46
     - 5,457
     - Partition routing, partition sign-off
   * - part-15
     - brt_part
     - As part-14 with scan_en buffered after the tree; routed again,
       sign-off with extracted parasitics
     - -0.127
     - -4.59
     - -0.012 (SS, RAM write data)
     - 0
     - 43
     - 5,541
     - Partition sign-off
   * - top-7 to top-10
     - brt_top
     - Clock tree; each stopped in repair once its worst miss was explained
     - -1.20 to -0.069
     - -79.6 to -10.0
     - -0.171 worst (top-10)
     - 
     - not routed
     - about 28,000 instances before hold repair (top-10)
     - Top clock tree
   * - top-11
     - brt_top
     - Clock tree with hold repaired on the top's own registers; global
       routing stopped after five extra iterations
     - -0.069
     - -10.0
     - -0.053 on the top's registers; partition inputs not repaired
     - over 20,000 congested gcells
     - not routed
     - about 33,500 instances
     - Top global routing
   * - top-12
     - brt_top
     - Repeaters of all but the through-bus in the north strip, stage 2
       fenced beside the band; global routing stopped after five extra
       iterations
     - -0.000 (within the 10 ps margin)
     - 
     - -0.071 on the top's registers
     - 12,419 congested gcells
     - not routed
     - 
     - Top global routing
   * - top-13
     - brt_top
     - 21.6 um north strip with every repeater and stage 2; global routing
       converged; detailed routing stopped in its second iteration
     - -0.014 (after the tree)
     - -0.067 (end-point TNS after the tree)
     - -0.055 on the top's registers; partition inputs not repaired
     - 0 after 15 extra iterations
     - 13,353 after the first iteration
     - 33,116 cells
     - Top global routing
   * - part-16
     - brt_part
     - Repair on run part-15's extracted wires, second route, fill, GDS,
       sign-off; taken back out of the flow
     - -0.086 (sign-off)
     - -1.83 (sign-off)
     - +0.006 (sign-off)
     - 0
     - 64 (router); sign-off routing and DRC fail on corner spacing
     - 5,540
     - Partition sign-off
   * - top-14
     - brt_top
     - 32.4 um north strip; placement without routability inflation; tree
       cells moved into the channels; global routing converged
     - -0.324 (global route)
     - -53.2 (global route)
     - -0.122 (global route)
     - 0 after 8 extra iterations
     - see the record
     - 31,269 cells
     - Top global routing
   * - top-15
     - brt_top
     - Run top-14's placement; partitions' clock pins on their own trunk,
       the top's tree delayed at its root; detailed routing, GDS and
       sign-off
     - -0.445 (sign-off; -0.051 at global route)
     - -84.1 (sign-off)
     - -0.082 (sign-off, FF)
     - 0 after 5 extra iterations
     - 311 (router), 114 DRC markers, 218 LVS shorts
     - 4,988 (33,964 cells)
     - Top global routing
   * - part-17
     - brt_part
     - Repair of the tree database on run part-15's extraction, then the
       flow's own route and finishing stages; not in the default chain
     - +0.003 (sign-off)
     - 0.000 (sign-off)
     - -0.026 (sign-off)
     - 0
     - 21 (router); sign-off DRC passes on 50 windows
     - 5,534
     - Partition sign-off

   * - top-16
     - brt_top
     - Clock from the PHY edge between partitions 0 and 1, trunk along the
       south strip, repeaters kept through repair, through-bus stage 1
       above the DQ state RAMs; routed, GDS and sign-off
     - -0.387 (sign-off; -0.023 at global route with the always-on gates
       tied, -0.329 on the through-bus with them open)
     - -79.7 (sign-off)
     - -0.075 (sign-off, FF)
     - 0 after 5 extra iterations
     - 149 (router), 105 DRC markers, 255 LVS shorts
     - 4,946 (34,290 cells)
     - Clock entry, partition tree and the through-bus
   * - top-17
     - brt_top
     - Run top-16's global placement with BUFx8 repeaters about 95 um
       apart; global route only, not kept
     - -0.525 (global route, gates open; through-bus -0.239)
     - -104.9 (global route)
     - -0.092 (tree stage)
     - 0
     - not routed
     - 7,888 repeaters
     - Clock entry, partition tree and the through-bus
   * - part-18
     - brt_part
     - Tree without the builder's latency balancing, RAM gates ICGx4
       before it, monitor gates one buffer early, M4 kept out of the south
       pin margin; routed and finished, no repair stage
     - -0.049 (sign-off)
     - -2.2 (sign-off)
     - +0.005 (sign-off)
     - 0 after 10 extra iterations
     - 35 (router), 5 LVS shorts
     - 5,449 (42,629 cells)
     - Clock entry, partition tree and the through-bus
   * - part-19
     - brt_part
     - Run part-18 through its repair stage, routed again and finished;
       the partition in runs top-18 and top-19
     - +0.010 (sign-off)
     - 0.000 (sign-off)
     - -0.020 (sign-off, SS); -0.019 at FF
     - 0
     - 32 (router), 3 LVS shorts
     - 5,438
     - Partition sign-off
   * - top-18a
     - brt_top
     - Through-bus on the band's M6 with stage 2 in the east strip, link
       registers per partition, returns in the top region; against run
       part-18's views before its repair; global route only, a probe
     - -0.313 (global route, gates open; through-bus)
     - not recorded
     - not recorded
     - 0 after 9 extra iterations
     - not routed
     - not recorded
     - Through-bus on the band and the far links
   * - top-18
     - brt_top
     - As top-18a against run part-19, BUFx8 repeaters, the bus's
       repeaters in the band's lower 60%, 80% of the north strip's M2
       held back; stopped in detailed routing
     - -1.252 (global route of its own, gates open; through-bus on a
       congested route)
     - not recorded
     - not recorded
     - 0 after 23 extra iterations
     - not routed
     - not recorded
     - Through-bus on the band and the far links
   * - top-19
     - brt_top
     - As top-18 with the bus's repeaters and stage 2 clear of the band's
       top 4 um; routed, GDS and sign-off
     - -0.488 (sign-off; -0.238 at global route, gates open)
     - -96.5 (sign-off)
     - -0.023 (sign-off, FF)
     - 0 after 5 extra iterations
     - 214 (router), 22 LVS shorts
     - 32,157 cells
     - Through-bus on the band and the far links
   * - top-20
     - brt_top
     - Probe: stage 1 at x = 205 um, stage 2 in the north strip west of
       partition 3's channel; global route only
     - -0.666 (global route, gates open; through-bus)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - Through-bus on the band and the far links
   * - top-21a
     - brt_top
     - Flow of run top-19 against the placed partition's views of a clean
       rebuild; global route only
     - -0.390 (global route, gates open; through-bus middle hop)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - Through-bus stages at band height
   * - top-21b
     - brt_top
     - Stage 1 at 270 um and stage 2 in the channel west of partition 3,
       SLVT repeaters, partitions' balanced clock tree; global route only
     - +0.208 middle hop, -0.183 input hop, -0.237 output hop (global
       route, gates open)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - Through-bus stages at band height
   * - top-21c
     - brt_top
     - As top-21b with the ``wdb_in`` buffers at their pins; global route
       only
     - +0.015 middle hop, -0.012 input hop, -0.214 output hop (global
       route, gates open)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - Through-bus stages at band height
   * - top-21d
     - brt_top
     - As top-21c with the ``wdb_out`` pins and buffers at band height;
       global route only
     - +0.189 middle hop, -0.085 input hop (global route, gates open)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - Through-bus stages at band height
   * - part-21
     - brt_part
     - Clean rebuild's partition through the changed repair stage (hold
       buffers kept on the command register's short branches, design
       repair); routed, GDS and sign-off
     - +0.0002 (sign-off)
     - 0.000
     - +0.008 (sign-off, FF)
     - not recorded
     - 27 (router), 2 LVS shorts
     - 5,463.6
     - Partition repair stage: command hold and slews
   * - part-22
     - brt_part
     - Clean rebuild of commit 4494bfd: synthesis to the repair stage and
       views; sign-off
     - +0.0096 (sign-off)
     - 0.000
     - -0.020 (sign-off, SS)
     - not recorded
     - 32 (router), 3 LVS shorts
     - 5,438.1
     - Clean rebuild, below
   * - top-22
     - brt_top
     - Flow of commit e6b40cd from a clean checkout against run part-22:
       stages at band height, balanced partition clock tree; routed, GDS
       and sign-off
     - -0.280 (sign-off; +0.264 middle hop at global route)
     - -3.83 (sign-off)
     - -0.050 (sign-off, FF)
     - 0 after 13 extra iterations
     - 139 (router), 13 LVS shorts, 25 DRC markers
     - 27,720 cells
     - Through-bus stages at band height
   * - part-23
     - brt_part
     - Repair stage at a 20% slew margin on the routed partition of run
       part-22 (clean checkout), route on 8 threads, views; sign-off in
       ``make signoff``
     - +0.0015 (sign-off)
     - 0.000
     - +0.004 (sign-off, FF)
     - not recorded
     - 28 (router), 3 LVS shorts
     - 5,464.0
     - First full ``make signoff``
   * - part-24
     - brt_part
     - RAM pin edges moved onto the gcell grid, 0.216 um M5 straps and an
       M6 pair below the RAM row; placed, tree and global route, no
       detailed route of the whole partition (stopped at a 9.5 GB memory
       bound)
     - not measured
     - not measured
     - not measured
     - 0
     - 2 in a route of the pin-edge nets alone (part-23's layout: 45)
     - not recorded
     - Partition IR drop and RAM pin edges
   * - top-23
     - brt_top
     - Commit 8650616 against run part-23: the configuration copies west
       of partition 3 with a repeater of their own; routed, GDS and
       sign-off in ``make signoff``
     - -0.332 (sign-off, ``wdb_out``; -0.171 into partition 3)
     - -13.73 (sign-off, outputs and registers)
     - -0.062 (sign-off, FF)
     - 0
     - 289 (router), 24 LVS shorts, 36 DRC markers
     - 28,016 cells
     - First full ``make signoff``
   * - top-23b
     - brt_top
     - As top-23 with stage 2 in the east strip; global route only
     - +0.154 middle hop, +0.197 output hop, -0.292 worst (global route,
       gates open)
     - -7.63 (global route)
     - -0.036 (global route, SS)
     - 0
     - not routed
     - not recorded
     - Through-bus stages at band height
   * - top-23c
     - brt_top
     - Tree database of top-23b, 70% of M4 held back over the north strip;
       global route only
     - -0.431 (global route, gates open)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - Through-bus stages at band height
   * - top-23d
     - brt_top
     - Tree database of top-23b, global route with resistance-aware layer
       assignment of the worst 10% of nets by slack; global route only
     - -0.058 (global route, gates open, ``ctl_lease``)
     - -2.09 (global route)
     - -0.019 (global route, SS)
     - 0
     - not routed
     - not recorded
     - Through-bus stages at band height
   * - top-23e
     - brt_top
     - ``make top-eco`` on run top-23: hold repaired on the tree database
       with the routed extraction (423 buffers), routed again; sign-off
       with ``-D results`` on its database
     - -0.327 (sign-off, ``wdb_out``; -0.192 on registers)
     - -13.67 (sign-off)
     - -0.006 (sign-off, FF, 1 endpoint; SS met)
     - 0
     - 235 (router), 23 LVS shorts
     - not recorded
     - First full ``make signoff``
   * - top-24
     - brt_top
     - Commit 0579fd4 against run part-23: stage 2 in the east strip,
       layer assignment by resistance at global route; routed and GDS in
       the second ``make signoff``
     - -0.167 (repair stage's own timing, gates open)
     - not recorded
     - -0.055 (repair stage's own timing, SS)
     - 0
     - 128 (router)
     - not recorded
     - Second make signoff
   * - top-24e
     - brt_top
     - Repair stage of top-24 in the default chain (commit f61a0a9): setup,
       hold and slew repaired on the routed extraction, routed again;
       ``signoff run --record`` in ``make signoff``
     - -0.132 (sign-off, middle hop)
     - -1.41 (sign-off)
     - -0.001 (sign-off, FF, 2 endpoints)
     - 0
     - 119 (router), 10 LVS shorts, 18 DRC markers
     - 4,681.3 (the command's cell area)
     - Second make signoff
   * - part-25
     - brt_part
     - Idle clock gates of the RTL, RAM pin edges on the gcell grid and the
       denser grid over the RAM row, global route allowed to hand its 15
       one-net overflows to the detailed router; routed, repaired, routed
       again; ``signoff run --record`` in the third ``make signoff``
       (commit d80bb5e)
     - -0.032 (sign-off, 36 endpoints)
     - -0.48 (sign-off)
     - +0.004 (sign-off, FF)
     - 15 edges of one net, left to the detailed router
     - 67 (router), 11 LVS shorts, DRC passes
     - 5,474.0 (the command's cell area)
     - Partition IR drop and RAM pin edges
   * - top-25a
     - brt_top
     - Probe against run part-23's views: stage 2's own gate and buffered
       clock run, the links' gate enables from registers beside them, M2
       held back over the partitions' pin margins, the north strip and
       the input hop; tree and global routes with the gates open, no
       detailed route
     - -0.025 (global route)
     - -0.047 (global route)
     - +0.001 (global route)
     - 0
     - not routed
     - not measured
     - Top probe top-25a
   * - part-26
     - brt_part
     - Run part-25 with the partition's M5 wires kept on the pins' tracks in
       the south pin margin; first detailed route only, stopped in the
       repair stage
     - not measured
     - not measured
     - not measured
     - 12 edges of one net, left to the detailed router
     - 2,931 (router, first route), 2,722 at the south edge
     - not measured
     - Partition IR drop and RAM pin edges
   * - top-25f
     - brt_top
     - Probe f: the third ``make signoff``'s top tree (against run part-25's
       view, 12 pin wires drawn to the core in the session's copy) on a
       global route with the current settings, timed at SS against run
       part-23's timing views with the gates open
     - -0.026 (global route, ``ctl_cmd`` into partition 0)
     - -0.623 (global route)
     - +0.008 (global route)
     - 0
     - not routed
     - not measured
     - Top probe top-25a
   * - part-27
     - brt_part
     - Run part-25 with the partition's own M6 kept off the south pins'
       height; routed, repaired, routed again; ``signoff run --record``
       in ``make signoff`` at commit bd141f8, run in the third ``make
       signoff``'s folder (stages through the tree taken by their content
       stamps)
     - -0.031 (sign-off, 46 endpoints)
     - -0.64 (sign-off)
     - +0.005 (sign-off, FF)
     - 15 edges of one net, left to the detailed router
     - 35 (router), 6 LVS shorts, DRC passes
     - 5,465.4 (the command's cell area)
     - Partition IR drop and RAM pin edges
   * - top-27
     - brt_top
     - Fourth ``make signoff``: the top against run part-27's views, the
       route stage with the gates open and their enable nets routed again
       (commit 2fe0bf5 taken onto commit bd141f8); first detailed route
     - -0.241 (repair stage, routed extraction, middle hop); -0.045 after
       its setup repair
     - -13.33 (before repair), -0.70 (after)
     - -0.010 before repair, +0.010 after (repair stage)
     - 0
     - 202 (router, first route)
     - not measured
     - Fourth make signoff
   * - part-28a
     - brt_part
     - Probe: commit 14c4855 from synthesis on a new machine, global route
       alone
     - -0.051 (global route, ``ctl_cmd[116]``)
     - -0.31
     - -0.019 (SS, before the repair stage)
     - 8
     - not routed
     - not measured
     - Partition IR drop and RAM pin edges
   * - part-28b
     - brt_part
     - Probe: part-28a's tree database with the ``ctl_cmd`` pins' buffers
       moved under the pins below the RAM row; global route alone
     - +0.003 (global route)
     - 0
     - -0.018 (SS, before the repair stage)
     - 0
     - not routed
     - not measured
     - Partition IR drop and RAM pin edges
   * - part-28
     - brt_part
     - Fifth ``make signoff``: the repaired RTL of commit 8fc0c4b from
       synthesis, ``ctl_cmd`` buffers under their pins at placement and
       after the tree stage's repair; routed, repaired, routed again,
       signed off
     - -0.029 (``ctl_cmd[183]``)
     - -0.77
     - +0.004 (FF)
     - 0
     - 0 (router), LVS passes, DRC passes
     - 5,651.2 (the command's cell area)
     - Fifth make signoff
   * - top-28
     - brt_top
     - Fifth ``make signoff``: the repaired RTL against run part-28's
       views; global route, then its first detailed route started
     - -0.027 (global route, gates open, ``ctl_cmd[183]`` into
       ``u_part0``)
     - -0.16
     - +0.003 (SS, global route)
     - 0
     - not routed when recorded
     - not measured
     - Fifth make signoff
   * - part-30
     - brt_part
     - Run part-28's tree database through the repair stage of commit
       c442035 (parasitics before the SDC, 25 ps setup margin), routed
       again, signed off
     - +0.006 (``ctl_cmd[68]``)
     - 0
     - +0.004 (FF)
     - 0
     - 2 (router, one net at channel 3's RAM pin edge), LVS passes, DRC
       passes
     - 5,645.3 (the command's cell area)
     - Partition repair stage: reference register and setup margin
   * - part-31
     - brt_part
     - Run part-30's detailed route through the pin via stage of commit
       8ddfd90, fill, final and GDS, signed off (SIGNOFF PASS)
     - +0.006 (``ctl_cmd[68]``)
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router), LVS and DRC pass
     - 5,645.3 (the command's cell area)
     - Partition pin via stage
   * - part-32
     - brt_part
     - The flow of commit 21b3304 from synthesis on a new machine, signed
       off (SIGNOFF PASS)
     - +0.006 (``ctl_cmd[68]``)
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router), LVS and DRC pass
     - 5,645.3 (the command's cell area)
     - Partition rebuilt on a new machine
   * - part-33
     - brt_part
     - The flow of commit aa24771 from synthesis on a new machine, signed
       off with the whole-die metal spacing deck (SIGNOFF PASS)
     - +0.006 (``ctl_cmd[68]``)
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router), LVS and DRC pass, 0 spacing markers on the whole die
     - 5,645.3 (the command's cell area)
     - Partition with the whole-die metal spacing deck
   * - top-31
     - brt_top
     - First route on the RTL of commit 4074477 against run part-31's
       views, final stage; stopped before the repair stage
     - -0.204 (SS, ``signoff run --only slack``, middle hop)
     - -5.841
     - -0.022 (FF; -0.040 at SS)
     - 0
     - 116 (router, all at the partitions' west pins)
     - not measured
     - Top on the repaired RTL, first route
   * - top-32
     - brt_top
     - First route on the RTL of commit 8ba26ba against run part-31's
       views, final stage; stopped before the repair stage
     - -0.227 (SS, ``signoff run --only slack``, middle hop)
     - -9.837
     - -0.017 (FF; -0.036 at SS)
     - 0
     - 142 (router, 141 at the partitions' west pins)
     - not measured
     - Top on the serialiser repair, first route
   * - top-33
     - brt_top
     - The RTL of commit 8ba26ba against run part-32's views, from
       synthesis through the first route, the repair stage, the second
       route and final, signed off (SIGNOFF FAIL: clocks and a stale
       levels row; open: routing, drc, lvs, slack, electrical)
     - -0.187 (SS, middle hop)
     - -7.533
     - -0.022 (FF; -0.035 at SS)
     - 0
     - 132 (router, 128 at the partitions' west pins), 10 LVS shorts,
       3,183 DRC markers
     - 5,056.7 (the command's cell area)
     - Top of the repaired RTL through sign-off
   * - top-34
     - brt_top
     - Run top-33's flow and RTL again from synthesis against run
       part-33's views; the metal spacing deck on the whole die
     - -0.187 (SS, middle hop)
     - -7.533
     - -0.022 (FF; -0.035 at SS)
     - 0
     - 132 (router), 19 spacing markers on the whole die
     - not read
     - Top with the whole-die metal spacing deck

Top clock tree. Run top-5 was built against views written from the placed
partition, whose clock tree path read 1,258 ps, and the tree builder put
the top's registers at a mean of 1.9 ns to match it. Runs top-6 to top-10
are in the top clock tree record, run top-11 in the top global routing
record, and runs part-13 and part-14 in the partition routing record.

Cell counts at the first synthesis are in the cell count record.

Clean rebuild. ``make signoff`` from a clean checkout of commit b984d9f
rebuilt the partition in 1 h 46 min (run part-20). Its route left 32
violations and its ``signoff run --record`` gave every figure of run
part-19 (setup +9.6 ps, hold -19.8 ps at SS), SIGNOFF OPEN on routing, ir,
lvs, slack and electrical. The top stopped at its tree stage:
``[ERROR FLW-0940] No timed register below always-on gate
g_link\[0\].u_gate.u_icg``, after ``Found 1 clones of always-on clock
gates``. With the top RTL of commit ed9316b the same tree stage completed
in 4 min, so the separate ready copy is out of the RTL again. The top was
not routed in that session. A second clean checkout, of commit 4494bfd,
rebuilt the partition to its views in about 1 h 50 min (run part-22, every
figure of run part-19 again), and after a pull to commit e6b40cd the top
went from synthesis to GDS in 1 h 27 min (run top-22, 12 threads in
detailed routing, 27.8 GB at its peak).

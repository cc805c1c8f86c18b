Top run top-14: the capped grid, the calibrated estimate and the ECO's mixed parasitics
=======================================================================================

Run top-14 builds the top again from synthesis, outside make, in a work folder of its own, against the views of run slice-8 (the slice signed off with the first port set; the slice run with the rebudgeted set, slice-9, ran beside it).
Its flow is that of top-13 after its ECO with four changes, each from a measurement on top-13's layout:

* the grid's stacked vias capped at four rows and columns (flow/rufiji_rtu/pdn.tcl, 40f4978), against the M6.W.2 and M7.W.2 markers of top-13's deck;
* signal wires estimated from placement with 1.2 times the platform's average capacitance per micron (flow/rufiji_rtu/parasitics.tcl);
* the ECO's repair on a placement estimate of every net under the extraction, so that the nets it makes carry a wire (flow/rufiji_rtu/eco.tcl);
* delay buffers at the clock pins of the closest-hit gates whose enables miss setup (flow/rufiji_rtu/gate_clock_balance.tcl).

What top-13's layout showed
---------------------------

The 399 endpoints that failed setup at SS in top-13's sign-off after its ECO fall into four groups (sta on the sign-off's database and SS extraction, worst path per endpoint)::

   305  -46.1 ps  trv_valid -> u_link_in.main_data_q[*]
    79  -67.7 ps  u_completion.eligible_q[*] -> u_out_regs.hit_data_q[*]
    10 -147.9 ps  u_crossbar.g_lanes[*].data_q[*] -> closest-hit clock gate enables
     2  -25.1 ps  u_packer.alloc_lane_q[*] -> closest-hit clock gate enables
     3            one each from take_q, hit_ready and scan_in

Each of the three large groups has a hold cell on its worst path where the path is shared with loads that needed hold: ``hold32342`` (HB4xp67, 116 ps) right after the trv_valid input buffer, ``hold31929`` (HB4xp67, 104 ps) in the completion logic, and two HB4xp67 (180 ps) behind the crossbar register u_crossbar.g_lanes[3].data_q[34] in front of the closest-hit compare.
The repairs that put them there saw setup through a view that was too kind.

Placement estimate against extraction.
On top-13's routed database before its ECO, the flow's placement estimate gave setup -7.3 ps at SS where the extraction gave -292.0 ps.
On the worst enable path the extracted wire capacitance of the two long nets was 26.7 and 19.1 fF against 18.2 and 11.8 fF estimated, and the path had 98.2 ps of slack estimated against 2.6 ps extracted.
Over 1,794 signal nets (every 40th net of 2 to 40 pins) the extraction had 1.165 times the estimated wire capacitance, and the 172 nets with 10 fF or more 1.201 times; the global route's estimate came within 0.993 over all and 1.048 on the long nets.
The placement estimate now takes 1.2 times the average capacitance; the layer values of the global route's estimate stay.

The ECO's own view.
With the extraction alone, every net that the ECO's repair makes has no wire until the ECO's own extraction: top-13's repair ended at -7.9 ps in its own view and at -147.9 ps extracted.
Estimating every net from placement first and reading the extraction over it leaves the extracted nets as they were (the same -292.0 ps, TNS -2,761.3 ps) and gives the new ones an estimate; a trial of repair_design on that state left no driver without parasitics but the tree's 809 dummy loads.
insert_buffer stops on that state (``[ERROR EST-0104] inconsistent parasitics state``), so the ECO places its port buffers, span repeaters and clock cells first, then estimates and reads the extraction again, and names the port buffers' outer nets after their ports only after the repair (under the port's name the extraction read again would give the outer net the port's whole old wire).

The closest-hit gates.
Each of the 32 closest-hit gates hangs on the slices' tree about 170 ps before its 129 registers (SS, top-13's sign-off database after its ECO: gate clock pins 663 to 707 ps, registers 805 to 910 ps).
There the path from a gate's own registers through the compare to its enable kept +10 to +340 ps of slack; on the database before the ECO the paths out of a gate's registers to anything but its enable kept 559 to 698 ps (the ECO trial below). The crossbar's result, launched from the registers' tree at about 806 ps, is what misses.
Delaying a gate's clock moves the gate and its registers later alike: the crossbar paths into the enable and the registers gain, the own path keeps its slack, the paths out lose the delay, and hold into the registers worsens, which the hold repair then takes.

ECO trial on top-13's routed database
-------------------------------------

Before top-14 reached its ECO, the stage's repair was tried on top-13's routed database and extraction (a copy of flow/rufiji_rtu/eco.tcl that stops before legalization, 4 threads, slice-8 views).
A first attempt with the estimate made at the start of the stage stopped at the first span repeater with ``[ERROR EST-0104] inconsistent parasitics state``; the stage now places its cells first.
The enable skew delayed 23 of the 32 closest-hit gates, by 1 to 6 buffers, for example::

   enable skew: u_closest_hit.g_lane\[2\].g_ray\[0\].u_gate.u_icg enable -135.8 ps, paths out 630.2 ps: 6 delay buffers at its clock pin, now enable 4.4 ps
   enable skew: u_closest_hit.g_lane\[2\].g_ray\[2\].u_gate.u_icg enable -292.8 ps, paths out 640.6 ps: 6 delay buffers at its clock pin, now enable -153.5 ps

Its own figures (SS and FF loaded; "mixed" is after the clock cells, on the estimate under the extraction)::

   eco before slow: setup WNS -292.0 ps TNS -2761.3 ps, hold WNS -46.4 ps TNS -698.1 ps
   eco before fast: setup WNS 222.9 ps TNS 0.0 ps, hold WNS -117.3 ps TNS -32762.1 ps
   eco mixed slow: setup WNS -151.7 ps TNS -912.4 ps, hold WNS -125.1 ps TNS -55843.1 ps
   eco mixed fast: setup WNS 222.9 ps TNS 0.0 ps, hold WNS -92.9 ps TNS -75500.6 ps
   eco trial slow: setup WNS -3.1 ps TNS -11.1 ps, hold WNS 10.4 ps TNS 0.0 ps
   eco trial fast: setup WNS 233.9 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps

The delayed gates cost hold into their registers: the hold repair found 3,254 endpoints (top-13's ECO: 1,266), most of them closest-hit registers, and met its margin.
These are the repair's own figures without routing; what the router and the extraction make of them is top-14's ECO below.

Placement to detailed routing
-----------------------------

Synthesis, floorplan, placement, clock tree and global routing ran with 6 or 7 threads, detailed routing with 14, all against slice-8's views.
The floorplan's grid has no M6 or M7 shape over 0.64 um (counted on 2_floorplan.odb, as for the trial of the capped grid).
At the first placement the flow reports ``Design area 156876 um^2 56% utilization``; scan stitching gave ``scan: 52 clock nets among the 11785 flops``, as in top-13.

The repair after the tree, on the placement estimate with the higher capacitance, found 65 endpoints with setup violations and met setup, then found 9,688 hold endpoints and inserted 2,162 hold buffers (top-13: 10,578 and 3,504).
Global routing ended with no overflow (M2 24.7%, M4 25.2% of resources used); an sta session on its database with the global route's estimate gave setup -94.2 ps at SS (TNS -3.27 ns, 114 endpoints; scan_out[33], the closest-hit enables and the link input registers) and 449 slew violations before the stage's electrical repair.
Detailed routing took 85 minutes on 14 threads (32276, 5374, ..., 6, 6, 0 violations), 1,209,802 um of wire (top-13: 1,227,500 um), peak memory 31.9 GB.

On the routed database the ECO stage's extraction gives (SS and FF loaded, ps; top-13's before its ECO in brackets)::

   eco before slow: setup WNS -108.0 ps TNS -2944.5 ps, hold WNS -8.9 ps TNS -8.9 ps      (-292.0, -2761.3; -46.4)
   eco before fast: setup WNS 147.6 ps TNS 0.0 ps, hold WNS -36.1 ps TNS -1420.0 ps       (+222.9; -117.3, -32762.1)

The repairs before routing, with the calibrated estimate, left the routed top 184 ps nearer setup and 81 ps nearer hold than top-13.

ECO stage, stopped
------------------

The ECO stage ran on the routed database with the flow of 88fb3c2 (14 threads).
The gate balance moved 7 gates (the result FIFOs of slices 3, 5, 6 and 7 and the packer's head gate), the clock slew fix gave 11 leaves a buffer of their own, and the enable skew delayed 16 closest-hit gates by 1 to 5 buffers, for example::

   enable skew: u_closest_hit.g_lane\[3\].g_ray\[1\].u_gate.u_icg enable -93.4 ps, paths out 529.5 ps: 5 delay buffers at its clock pin, now enable 23.6 ps

On the estimate under the extraction the repair started from, and ended at::

   eco mixed slow: setup WNS -60.4 ps TNS -2383.0 ps, hold WNS -88.2 ps TNS -17702.2 ps
   eco mixed fast: setup WNS 193.7 ps TNS 0.0 ps, hold WNS -75.1 ps TNS -21607.1 ps
   setup repair, final: WNS +2.654 ps (u_out_regs.hit_data_q[127]); hold repair, final: WNS +10.004 ps, 1,796 endpoints at its start

``eco: 1793 new or resized cells, 3503 nets rerouted``.
Detailed routing went from 9,988 to 1,357 violations in two iterations and then stopped on ``[ERROR DRT-1231] Pin u_closest_hit.g_lane\[2\].g_ray\[0\].t_q\[0\]$_DFF_P_/SI does not have access point``; the stage moved that flop and routed again, and the new pass began at 35,154 violations.
That run was stopped there, since it could not have finished, been extracted and been signed off within this pass, and its memory (30.1 GB) kept the slice's ECO from running beside it.
The routed database before the ECO stays in the run's work folder for the next ECO run; the grid's DRC, the IR drop with the capped vias and the extracted result of the ECO are not measured yet.

Finish without the ECO
----------------------

To measure the capped grid, the routed database before the ECO was finished to GDS (do-finish, do-gds, slice-8's layout merged) and put where the sign-off configuration reads the top.
The flow's own final report, with its default supply sources, reads a worst drop of 3.84% (top-13's final report in the same way: 3.07% on VDD, 3.37% on VSS, against 1.53% and 1.61% in the sign-off with the bumps as sources).

runs/top14_noeco.png is that finished layout, drawn by scripts/layout_boxes.tcl and scripts/layout_picture.py (slices grey, the notch hatched, flip-flops orange, other cells and fillers blue): the top's flops sit at the junction and along the spine west of it, with a cluster lower in the top column, as in top-13.
The slice views of run slice-9 keep slice-8's outline and pins; the LEF differs in its obstruction rectangles only.

The sign-off's grid and ir checks on that layout (``--only ir,grid``): grid 7 of 7 items pass; IR drop with the bumps as sources 1.467% on VDD (10.3 mV) and 1.005% on VSS (7.0 mV), within the top's 2% (top-13: 1.53% and 1.61%); with slice-8's 0.32%, 1.79% and 1.32% of the 3% in all.
The deck (``--only drc``, 7 threads) was started on the same GDS and stopped unfinished at the end of the session.

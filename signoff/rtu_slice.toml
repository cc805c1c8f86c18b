include = "signoff/rtu_slice.limits.toml"
design = "designs/rtu_slice.json"

[files]
synth = "build/rtu_slice/results/asap7/rtu_slice/base/1_2_yosys.v"
odb = "build/rtu_slice/results/asap7/rtu_slice/base/6_final.odb"
gds = "build/rtu_slice/results/asap7/rtu_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_slice_shift.sdc"]

# slice port budgets: 55% of the period outside the slice, one set for all eight placements
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.647]
output_ns = [0.0, 0.647]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the mapped flops after synthesis and the chains are stitched after global placement"

[[fault]]
name = "slice_sram_turned"
patch = "tests/faults/slice_sram_turned.patch"
build = "sh tests/faults/rebuild.sh rtu_slice do-floorplan"
command = "env LEVEL=rtu_slice ITEMS=srams ODB=build/rtu_slice/results/asap7/rtu_slice/base/2_floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL srams"
needs = ["build/rtu_slice/results/asap7/rtu_slice/base/1_synth.odb", "build/rtu_slice/results/asap7/rtu_slice/base/2_floorplan.odb"]

[[fault]]
name = "slice_scan_pins_north"
patch = "tests/faults/slice_scan_pins_north.patch"
build = "sh tests/faults/rebuild.sh rtu_slice do-floorplan do-place"
command = "env LEVEL=rtu_slice ITEMS=port_edge ODB=build/rtu_slice/results/asap7/rtu_slice/base/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL port_edge"
needs = ["build/rtu_slice/results/asap7/rtu_slice/base/1_synth.odb", "build/rtu_slice/results/asap7/rtu_slice/base/3_place.odb"]

[[fault]]
name = "slice_flop_off_chain"
patch = "tests/faults/slice_flop_off_chain.patch"
build = "sh tests/faults/rebuild.sh rtu_slice do-place"
command = "env LEVEL=rtu_slice ITEMS=chain_members ODB=build/rtu_slice/results/asap7/rtu_slice/base/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL chain_members"
needs = ["build/rtu_slice/results/asap7/rtu_slice/base/2_floorplan.odb", "build/rtu_slice/results/asap7/rtu_slice/base/3_place.odb"]

[[fault]]
name = "slice_slvt_heavy"
build = "openroad -exit -no_init tests/faults/slvt_heavy.tcl"
command = "env ODB=build/rtu_slice/results/asap7/rtu_slice/base/3_place.odb openroad -exit -no_init scripts/check_vt.tcl"
says = "FAIL slvt"
needs = ["build/rtu_slice/results/asap7/rtu_slice/base/3_place.odb"]

[[fault]]
name = "slice_scan_enable_open"
patch = "tests/faults/slice_scan_enable_open.patch"
build = "sh tests/faults/rebuild.sh rtu_slice do-place"
command = "env SLICE_ODB=build/rtu_slice/results/asap7/rtu_slice/base/3_place.odb tests/scan/run.sh slice"
says = "scan: FAIL slice: 1 of 4 chains shift wrongly"
needs = ["build/rtu_slice/results/asap7/rtu_slice/base/2_floorplan.odb", "build/rtu_slice/results/asap7/rtu_slice/base/3_place.odb"]

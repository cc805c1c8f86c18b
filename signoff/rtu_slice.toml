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

[[allow]]
what = "unread_input"
names = ["qw_data[320]", "qw_data[321]", "qw_data[322]", "qw_data[323]", "qw_data[324]", "qw_data[325]", "qw_data[326]", "qw_data[327]", "qw_data[328]", "qw_data[329]", "qw_data[330]", "qw_data[331]", "qw_data[332]", "qw_data[333]", "qw_data[334]", "qw_data[335]", "qw_data[336]", "qw_data[337]", "qw_data[338]", "qw_data[339]", "qw_data[340]", "qw_data[341]", "qw_data[342]", "qw_data[343]", "qw_data[344]", "qw_data[345]", "qw_data[346]", "qw_data[347]", "qw_data[348]", "qw_data[349]", "qw_data[350]", "qw_data[351]", "qw_data[352]", "qw_data[353]", "qw_data[354]", "qw_data[355]", "qw_data[356]", "qw_data[357]", "qw_data[358]", "qw_data[359]", "qw_data[360]", "qw_data[361]", "qw_data[362]", "qw_data[363]", "qw_data[364]", "qw_data[365]", "qw_data[366]", "qw_data[367]", "qw_data[368]", "qw_data[369]", "qw_data[370]", "qw_data[371]", "qw_data[372]", "qw_data[373]", "qw_data[374]", "qw_data[375]", "qw_data[376]", "qw_data[377]", "qw_data[378]", "qw_data[379]", "qw_data[380]", "qw_data[381]", "qw_data[382]", "qw_data[383]"]
reason = "bits 382:320 are unused in both queue entry formats (header copy and triangle), and bit 383, the header marker, is not read since entries are framed by counting; the slice neither registers nor stores them"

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

include = "signoff/rufiji_rtu.limits.toml"
design = "designs/rufiji_rtu.json"
patience = 4

[files]
synth = "build/rufiji_rtu/results/asap7/rufiji_rtu/base/1_2_yosys.v"
odb = "build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.odb"
gds = "build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rufiji_rtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rufiji_rtu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rtu_slice"
lef = "build/rtu_slice/views/rtu_slice.lef"
gds = "build/rtu_slice/results/asap7/rtu_slice/base/6_final.gds"
lib = { slow = "build/rtu_slice/views/rtu_slice_slow.lib", fast = "build/rtu_slice/views/rtu_slice_fast.lib", typical = "build/rtu_slice/views/rtu_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the mapped flops after synthesis and the chains are stitched after global placement"

[[fault]]
name = "top_notch_open"
patch = "tests/faults/top_notch_open.patch"
build = "sh tests/faults/rebuild.sh rufiji_rtu do-floorplan"
command = "env LEVEL=rufiji_rtu ITEMS=notch ODB=build/rufiji_rtu/results/asap7/rufiji_rtu/base/2_floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL notch"
needs = ["build/rufiji_rtu/results/asap7/rufiji_rtu/base/1_synth.odb", "build/rufiji_rtu/results/asap7/rufiji_rtu/base/2_floorplan.odb", "build/rtu_slice/views/rtu_slice.lef", "build/rtu_slice/views/rtu_slice_slow.lib"]

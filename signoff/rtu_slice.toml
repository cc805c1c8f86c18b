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

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the mapped flops after synthesis and the chains are stitched after global placement"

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

# The register port (clock reg_clk) and the core (clock clk) meet in a four-phase handshake
# (Rufiji-RTU interface, section Register port): the request and the acknowledge each cross into a
# two-flop synchroniser (rtu_sync2), and the request fields and read data are held while the
# other side reads them.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_regs.ack_q"]
reason = "request (reg_clk to clk) and acknowledge (clk to reg_clk) levels of the four-phase handshake, each into rtu_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_q", "u_reg_port.we_q", "u_reg_port.wdata_q"]
reason = "request fields, loaded when a request starts and held until its acknowledge has come back; the core reads them only while the synchronised request serves it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
to = ["u_reg_port.rdata_q"]
reason = "read data, loaded by the core as it raises the acknowledge and held while the acknowledge stays high; the port loads it on the synchronised acknowledge"

[[fault]]
name = "top_notch_open"
patch = "tests/faults/top_notch_open.patch"
build = "sh tests/faults/rebuild.sh rufiji_rtu do-floorplan"
command = "env LEVEL=rufiji_rtu ITEMS=notch ODB=build/rufiji_rtu/results/asap7/rufiji_rtu/base/2_floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL notch"
needs = ["build/rufiji_rtu/results/asap7/rufiji_rtu/base/1_synth.odb", "build/rufiji_rtu/results/asap7/rufiji_rtu/base/2_floorplan.odb", "build/rtu_slice/views/rtu_slice.lef", "build/rtu_slice/views/rtu_slice_slow.lib"]

[[fault]]
name = "ir_sum_over"
build = "cp tests/cases/ir_sum/over/top/VDD.voltage.csv tests/cases/ir_sum/within/top/VDD.voltage.csv"
command = "python3 scripts/check_ir_sum.py --slice tests/cases/ir_sum/within/slice --top tests/cases/ir_sum/within/top"
says = "FAIL ir_sum: VDD over 3.0% of the supply"

[[fault]]
name = "clock_pins_slice_late"
build = "sed -i 's/values(\"122.77217\")/values(\"322.77217\")/' build/rtu_slice/views/rtu_slice_fast.lib"
command = "env CORNER=fast ODB=build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.odb SPEF=build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.spef openroad -exit -no_init scripts/check_clock_pins.tcl"
says = "FAIL clock_pins: fast"
needs = ["build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.odb", "build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.spef", "build/rtu_slice/views/rtu_slice_fast.lib"]

[power]
# supply bumps of the chip's array over the block (45 um pitch, VDD and VSS alternating, 16 um pads),
# as feed points on the M9 straps under each pad; printed by scripts/bump_sources.tcl from the floorplan
sources.VDD = [
  ["M9", 27.664, 14.500], ["M9", 27.664, 22.500], ["M9", 27.664, 30.500], ["M9", 16.864, 14.500],
  ["M9", 16.864, 22.500], ["M9", 16.864, 30.500], ["M9", 114.064, 14.500], ["M9", 114.064, 22.500],
  ["M9", 114.064, 30.500], ["M9", 200.464, 14.500], ["M9", 200.464, 22.500], ["M9", 200.464, 30.500],
  ["M9", 297.664, 14.500], ["M9", 297.664, 22.500], ["M9", 297.664, 30.500], ["M9", 286.864, 14.500],
  ["M9", 286.864, 22.500], ["M9", 286.864, 30.500], ["M9", 384.064, 14.500], ["M9", 384.064, 22.500],
  ["M9", 384.064, 30.500], ["M9", 470.464, 14.500], ["M9", 470.464, 22.500], ["M9", 470.464, 30.500],
  ["M9", 567.664, 14.500], ["M9", 567.664, 22.500], ["M9", 567.664, 30.500], ["M9", 556.864, 14.500],
  ["M9", 556.864, 22.500], ["M9", 556.864, 30.500], ["M9", 654.064, 14.500], ["M9", 654.064, 22.500],
  ["M9", 654.064, 30.500], ["M9", 70.864, 59.500], ["M9", 70.864, 67.500], ["M9", 70.864, 75.500],
  ["M9", 60.064, 59.500], ["M9", 60.064, 67.500], ["M9", 60.064, 75.500], ["M9", 157.264, 59.500],
  ["M9", 157.264, 67.500], ["M9", 157.264, 75.500], ["M9", 254.464, 59.500], ["M9", 254.464, 67.500],
  ["M9", 254.464, 75.500], ["M9", 243.664, 59.500], ["M9", 243.664, 67.500], ["M9", 243.664, 75.500],
  ["M9", 340.864, 59.500], ["M9", 340.864, 67.500], ["M9", 340.864, 75.500], ["M9", 330.064, 59.500],
  ["M9", 330.064, 67.500], ["M9", 330.064, 75.500], ["M9", 427.264, 59.500], ["M9", 427.264, 67.500],
  ["M9", 427.264, 75.500], ["M9", 524.464, 59.500], ["M9", 524.464, 67.500], ["M9", 524.464, 75.500],
  ["M9", 513.664, 59.500], ["M9", 513.664, 67.500], ["M9", 513.664, 75.500], ["M9", 610.864, 59.500],
  ["M9", 610.864, 67.500], ["M9", 610.864, 75.500], ["M9", 600.064, 59.500], ["M9", 600.064, 67.500],
  ["M9", 600.064, 75.500], ["M9", 697.264, 59.500], ["M9", 697.264, 67.500], ["M9", 697.264, 75.500],
  ["M9", 27.664, 104.500], ["M9", 27.664, 112.500], ["M9", 27.664, 120.500], ["M9", 16.864, 104.500],
  ["M9", 16.864, 112.500], ["M9", 16.864, 120.500], ["M9", 114.064, 104.500], ["M9", 114.064, 112.500],
  ["M9", 114.064, 120.500], ["M9", 200.464, 104.500], ["M9", 200.464, 112.500], ["M9", 200.464, 120.500],
  ["M9", 297.664, 104.500], ["M9", 297.664, 112.500], ["M9", 297.664, 120.500], ["M9", 286.864, 104.500],
  ["M9", 286.864, 112.500], ["M9", 286.864, 120.500], ["M9", 384.064, 104.500], ["M9", 384.064, 112.500],
  ["M9", 384.064, 120.500], ["M9", 470.464, 104.500], ["M9", 470.464, 112.500], ["M9", 470.464, 120.500],
  ["M9", 567.664, 104.500], ["M9", 567.664, 112.500], ["M9", 567.664, 120.500], ["M9", 556.864, 104.500],
  ["M9", 556.864, 112.500], ["M9", 556.864, 120.500], ["M9", 654.064, 104.500], ["M9", 654.064, 112.500],
  ["M9", 654.064, 120.500], ["M9", 70.864, 149.500], ["M9", 70.864, 157.500], ["M9", 70.864, 165.500],
  ["M9", 60.064, 149.500], ["M9", 60.064, 157.500], ["M9", 60.064, 165.500], ["M9", 157.264, 149.500],
  ["M9", 157.264, 157.500], ["M9", 157.264, 165.500], ["M9", 254.464, 149.500], ["M9", 254.464, 157.500],
  ["M9", 254.464, 165.500], ["M9", 243.664, 149.500], ["M9", 243.664, 157.500], ["M9", 243.664, 165.500],
  ["M9", 340.864, 149.500], ["M9", 340.864, 157.500], ["M9", 340.864, 165.500], ["M9", 330.064, 149.500],
  ["M9", 330.064, 157.500], ["M9", 330.064, 165.500], ["M9", 427.264, 149.500], ["M9", 427.264, 157.500],
  ["M9", 427.264, 165.500], ["M9", 524.464, 149.500], ["M9", 524.464, 157.500], ["M9", 524.464, 165.500],
  ["M9", 513.664, 149.500], ["M9", 513.664, 157.500], ["M9", 513.664, 165.500], ["M9", 610.864, 149.500],
  ["M9", 610.864, 157.500], ["M9", 610.864, 165.500], ["M9", 600.064, 149.500], ["M9", 600.064, 157.500],
  ["M9", 600.064, 165.500], ["M9", 697.264, 149.500], ["M9", 697.264, 157.500], ["M9", 697.264, 165.500],
  ["M9", 27.664, 194.500], ["M9", 27.664, 202.500], ["M9", 27.664, 210.500], ["M9", 16.864, 194.500],
  ["M9", 16.864, 202.500], ["M9", 16.864, 210.500], ["M9", 114.064, 194.500], ["M9", 114.064, 202.500],
  ["M9", 114.064, 210.500], ["M9", 200.464, 194.500], ["M9", 200.464, 202.500], ["M9", 200.464, 210.500],
  ["M9", 297.664, 194.500], ["M9", 297.664, 202.500], ["M9", 297.664, 210.500], ["M9", 286.864, 194.500],
  ["M9", 286.864, 202.500], ["M9", 286.864, 210.500], ["M9", 384.064, 194.500], ["M9", 470.464, 194.500],
  ["M9", 567.664, 194.500], ["M9", 556.864, 194.500], ["M9", 654.064, 194.500], ["M9", 70.864, 239.500],
  ["M9", 70.864, 247.500], ["M9", 70.864, 255.500], ["M9", 60.064, 239.500], ["M9", 60.064, 247.500],
  ["M9", 60.064, 255.500], ["M9", 157.264, 239.500], ["M9", 157.264, 247.500], ["M9", 157.264, 255.500],
  ["M9", 254.464, 239.500], ["M9", 254.464, 247.500], ["M9", 254.464, 255.500], ["M9", 243.664, 239.500],
  ["M9", 243.664, 247.500], ["M9", 243.664, 255.500], ["M9", 340.864, 239.500], ["M9", 340.864, 247.500],
  ["M9", 340.864, 255.500], ["M9", 330.064, 239.500], ["M9", 330.064, 247.500], ["M9", 330.064, 255.500],
  ["M9", 27.664, 284.500], ["M9", 27.664, 292.500], ["M9", 27.664, 300.500], ["M9", 16.864, 284.500],
  ["M9", 16.864, 292.500], ["M9", 16.864, 300.500], ["M9", 114.064, 284.500], ["M9", 114.064, 292.500],
  ["M9", 114.064, 300.500], ["M9", 200.464, 284.500], ["M9", 200.464, 292.500], ["M9", 200.464, 300.500],
  ["M9", 297.664, 284.500], ["M9", 297.664, 292.500], ["M9", 297.664, 300.500], ["M9", 286.864, 284.500],
  ["M9", 286.864, 292.500], ["M9", 286.864, 300.500], ["M9", 70.864, 329.500], ["M9", 70.864, 337.500],
  ["M9", 70.864, 345.500], ["M9", 60.064, 329.500], ["M9", 60.064, 337.500], ["M9", 60.064, 345.500],
  ["M9", 157.264, 329.500], ["M9", 157.264, 337.500], ["M9", 157.264, 345.500], ["M9", 254.464, 329.500],
  ["M9", 254.464, 337.500], ["M9", 254.464, 345.500], ["M9", 243.664, 329.500], ["M9", 243.664, 337.500],
  ["M9", 243.664, 345.500], ["M9", 340.864, 329.500], ["M9", 340.864, 337.500], ["M9", 340.864, 345.500],
  ["M9", 330.064, 329.500], ["M9", 330.064, 337.500], ["M9", 330.064, 345.500],
]
sources.VSS = [
  ["M9", 67.664, 14.500], ["M9", 67.664, 22.500], ["M9", 67.664, 30.500], ["M9", 164.864, 14.500],
  ["M9", 164.864, 22.500], ["M9", 164.864, 30.500], ["M9", 154.064, 14.500], ["M9", 154.064, 22.500],
  ["M9", 154.064, 30.500], ["M9", 251.264, 14.500], ["M9", 251.264, 22.500], ["M9", 251.264, 30.500],
  ["M9", 240.464, 14.500], ["M9", 240.464, 22.500], ["M9", 240.464, 30.500], ["M9", 337.664, 14.500],
  ["M9", 337.664, 22.500], ["M9", 337.664, 30.500], ["M9", 434.864, 14.500], ["M9", 434.864, 22.500],
  ["M9", 434.864, 30.500], ["M9", 424.064, 14.500], ["M9", 424.064, 22.500], ["M9", 424.064, 30.500],
  ["M9", 521.264, 14.500], ["M9", 521.264, 22.500], ["M9", 521.264, 30.500], ["M9", 510.464, 14.500],
  ["M9", 510.464, 22.500], ["M9", 510.464, 30.500], ["M9", 607.664, 14.500], ["M9", 607.664, 22.500],
  ["M9", 607.664, 30.500], ["M9", 704.864, 14.500], ["M9", 704.864, 22.500], ["M9", 704.864, 30.500],
  ["M9", 694.064, 14.500], ["M9", 694.064, 22.500], ["M9", 694.064, 30.500], ["M9", 24.464, 59.500],
  ["M9", 24.464, 67.500], ["M9", 24.464, 75.500], ["M9", 110.864, 59.500], ["M9", 110.864, 67.500],
  ["M9", 110.864, 75.500], ["M9", 208.064, 59.500], ["M9", 208.064, 67.500], ["M9", 208.064, 75.500],
  ["M9", 197.264, 59.500], ["M9", 197.264, 67.500], ["M9", 197.264, 75.500], ["M9", 294.464, 59.500],
  ["M9", 294.464, 67.500], ["M9", 294.464, 75.500], ["M9", 380.864, 59.500], ["M9", 380.864, 67.500],
  ["M9", 380.864, 75.500], ["M9", 478.064, 59.500], ["M9", 478.064, 67.500], ["M9", 478.064, 75.500],
  ["M9", 467.264, 59.500], ["M9", 467.264, 67.500], ["M9", 467.264, 75.500], ["M9", 564.464, 59.500],
  ["M9", 564.464, 67.500], ["M9", 564.464, 75.500], ["M9", 650.864, 59.500], ["M9", 650.864, 67.500],
  ["M9", 650.864, 75.500], ["M9", 67.664, 104.500], ["M9", 67.664, 112.500], ["M9", 67.664, 120.500],
  ["M9", 164.864, 104.500], ["M9", 164.864, 112.500], ["M9", 164.864, 120.500], ["M9", 154.064, 104.500],
  ["M9", 154.064, 112.500], ["M9", 154.064, 120.500], ["M9", 251.264, 104.500], ["M9", 251.264, 112.500],
  ["M9", 251.264, 120.500], ["M9", 240.464, 104.500], ["M9", 240.464, 112.500], ["M9", 240.464, 120.500],
  ["M9", 337.664, 104.500], ["M9", 337.664, 112.500], ["M9", 337.664, 120.500], ["M9", 434.864, 104.500],
  ["M9", 434.864, 112.500], ["M9", 434.864, 120.500], ["M9", 424.064, 104.500], ["M9", 424.064, 112.500],
  ["M9", 424.064, 120.500], ["M9", 521.264, 104.500], ["M9", 521.264, 112.500], ["M9", 521.264, 120.500],
  ["M9", 510.464, 104.500], ["M9", 510.464, 112.500], ["M9", 510.464, 120.500], ["M9", 607.664, 104.500],
  ["M9", 607.664, 112.500], ["M9", 607.664, 120.500], ["M9", 704.864, 104.500], ["M9", 704.864, 112.500],
  ["M9", 704.864, 120.500], ["M9", 694.064, 104.500], ["M9", 694.064, 112.500], ["M9", 694.064, 120.500],
  ["M9", 24.464, 149.500], ["M9", 24.464, 157.500], ["M9", 24.464, 165.500], ["M9", 110.864, 149.500],
  ["M9", 110.864, 157.500], ["M9", 110.864, 165.500], ["M9", 208.064, 149.500], ["M9", 208.064, 157.500],
  ["M9", 208.064, 165.500], ["M9", 197.264, 149.500], ["M9", 197.264, 157.500], ["M9", 197.264, 165.500],
  ["M9", 294.464, 149.500], ["M9", 294.464, 157.500], ["M9", 294.464, 165.500], ["M9", 380.864, 149.500],
  ["M9", 380.864, 157.500], ["M9", 380.864, 165.500], ["M9", 478.064, 149.500], ["M9", 478.064, 157.500],
  ["M9", 478.064, 165.500], ["M9", 467.264, 149.500], ["M9", 467.264, 157.500], ["M9", 467.264, 165.500],
  ["M9", 564.464, 149.500], ["M9", 564.464, 157.500], ["M9", 564.464, 165.500], ["M9", 650.864, 149.500],
  ["M9", 650.864, 157.500], ["M9", 650.864, 165.500], ["M9", 67.664, 194.500], ["M9", 67.664, 202.500],
  ["M9", 67.664, 210.500], ["M9", 164.864, 194.500], ["M9", 164.864, 202.500], ["M9", 164.864, 210.500],
  ["M9", 154.064, 194.500], ["M9", 154.064, 202.500], ["M9", 154.064, 210.500], ["M9", 251.264, 194.500],
  ["M9", 251.264, 202.500], ["M9", 251.264, 210.500], ["M9", 240.464, 194.500], ["M9", 240.464, 202.500],
  ["M9", 240.464, 210.500], ["M9", 337.664, 194.500], ["M9", 337.664, 202.500], ["M9", 337.664, 210.500],
  ["M9", 434.864, 194.500], ["M9", 424.064, 194.500], ["M9", 521.264, 194.500], ["M9", 510.464, 194.500],
  ["M9", 607.664, 194.500], ["M9", 704.864, 194.500], ["M9", 694.064, 194.500], ["M9", 24.464, 239.500],
  ["M9", 24.464, 247.500], ["M9", 24.464, 255.500], ["M9", 110.864, 239.500], ["M9", 110.864, 247.500],
  ["M9", 110.864, 255.500], ["M9", 208.064, 239.500], ["M9", 208.064, 247.500], ["M9", 208.064, 255.500],
  ["M9", 197.264, 239.500], ["M9", 197.264, 247.500], ["M9", 197.264, 255.500], ["M9", 294.464, 239.500],
  ["M9", 294.464, 247.500], ["M9", 294.464, 255.500], ["M9", 67.664, 284.500], ["M9", 67.664, 292.500],
  ["M9", 67.664, 300.500], ["M9", 164.864, 284.500], ["M9", 164.864, 292.500], ["M9", 164.864, 300.500],
  ["M9", 154.064, 284.500], ["M9", 154.064, 292.500], ["M9", 154.064, 300.500], ["M9", 251.264, 284.500],
  ["M9", 251.264, 292.500], ["M9", 251.264, 300.500], ["M9", 240.464, 284.500], ["M9", 240.464, 292.500],
  ["M9", 240.464, 300.500], ["M9", 337.664, 284.500], ["M9", 337.664, 292.500], ["M9", 337.664, 300.500],
  ["M9", 24.464, 329.500], ["M9", 24.464, 337.500], ["M9", 24.464, 345.500], ["M9", 110.864, 329.500],
  ["M9", 110.864, 337.500], ["M9", 110.864, 345.500], ["M9", 208.064, 329.500], ["M9", 208.064, 337.500],
  ["M9", 208.064, 345.500], ["M9", 197.264, 329.500], ["M9", 197.264, 337.500], ["M9", 197.264, 345.500],
  ["M9", 294.464, 329.500], ["M9", 294.464, 337.500], ["M9", 294.464, 345.500],
]

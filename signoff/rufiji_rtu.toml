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
# 200 ps onto the slice view's early clock tree path, whatever its value, so that the slice's
# insertion delay moves 100 ps late against the top's registers
build = '''perl -0pi -e 's/(min_clock_tree_path;.*?values\(")([0-9.]+)/$1.($2+200)/se' build/rtu_slice/views/rtu_slice_fast.lib'''
command = "env CORNER=fast ODB=build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.odb SPEF=build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.spef openroad -exit -no_init scripts/check_clock_pins.tcl"
says = "FAIL clock_pins: fast"
needs = ["build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.odb", "build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.spef", "build/rtu_slice/views/rtu_slice_fast.lib"]

[[fault]]
name = "budget_margin_under"
# the first budget set's figures on top-13 (runs/budget-top13), four groups over it at SS
build = "cp tests/cases/budget/under/slow.csv tests/cases/budget/within/slow.csv"
command = "python3 scripts/budget_table.py --setup tests/cases/budget/within/slow.csv --hold tests/cases/budget/within/fast.csv --title within --output build/tests/budget/within"
says = "FAIL budget: u_slice7 res_valid setup margin -0.160 ns"
needs = ["tests/cases/budget/under/slow.csv", "tests/cases/budget/within/slow.csv", "tests/cases/budget/within/fast.csv"]

[[fault]]
name = "unit_slvt_heavy"
build = "env ODB=build/rtu_slice/results/asap7/rtu_slice/base/6_final.odb openroad -exit -no_init tests/faults/slvt_heavy.tcl"
command = "env ODB=build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.odb SLICE_ODB=build/rtu_slice/results/asap7/rtu_slice/base/6_final.odb openroad -exit -no_init scripts/check_vt.tcl"
says = "FAIL slvt: unit, rufiji_rtu with 8 rtu_slice"
needs = ["build/rufiji_rtu/results/asap7/rufiji_rtu/base/6_final.odb", "build/rtu_slice/results/asap7/rtu_slice/base/6_final.odb"]

[power]
# supply bumps of the chip's array over the block (45 um pitch, VDD and VSS alternating, 16 um pads),
# as feed points on the M9 straps under each pad; printed by scripts/bump_sources.tcl from the floorplan
# VDD: 56 bumps, 492 feed points
sources.VDD = [
  ["M9", 29.864, 14.500], ["M9", 29.864, 22.500], ["M9", 29.864, 30.500], ["M9", 23.864, 14.500],
  ["M9", 23.864, 22.500], ["M9", 23.864, 30.500], ["M9", 17.864, 14.500], ["M9", 17.864, 22.500],
  ["M9", 17.864, 30.500], ["M9", 119.864, 14.500], ["M9", 119.864, 22.500], ["M9", 119.864, 30.500],
  ["M9", 113.864, 14.500], ["M9", 113.864, 22.500], ["M9", 113.864, 30.500], ["M9", 107.864, 14.500],
  ["M9", 107.864, 22.500], ["M9", 107.864, 30.500], ["M9", 209.864, 14.500], ["M9", 209.864, 22.500],
  ["M9", 209.864, 30.500], ["M9", 203.864, 14.500], ["M9", 203.864, 22.500], ["M9", 203.864, 30.500],
  ["M9", 197.864, 14.500], ["M9", 197.864, 22.500], ["M9", 197.864, 30.500], ["M9", 299.864, 14.500],
  ["M9", 299.864, 22.500], ["M9", 299.864, 30.500], ["M9", 293.864, 14.500], ["M9", 293.864, 22.500],
  ["M9", 293.864, 30.500], ["M9", 287.864, 14.500], ["M9", 287.864, 22.500], ["M9", 287.864, 30.500],
  ["M9", 389.864, 14.500], ["M9", 389.864, 22.500], ["M9", 389.864, 30.500], ["M9", 383.864, 14.500],
  ["M9", 383.864, 22.500], ["M9", 383.864, 30.500], ["M9", 377.864, 14.500], ["M9", 377.864, 22.500],
  ["M9", 377.864, 30.500], ["M9", 479.864, 14.500], ["M9", 479.864, 22.500], ["M9", 479.864, 30.500],
  ["M9", 473.864, 14.500], ["M9", 473.864, 22.500], ["M9", 473.864, 30.500], ["M9", 467.864, 14.500],
  ["M9", 467.864, 22.500], ["M9", 467.864, 30.500], ["M9", 569.864, 14.500], ["M9", 569.864, 22.500],
  ["M9", 569.864, 30.500], ["M9", 563.864, 14.500], ["M9", 563.864, 22.500], ["M9", 563.864, 30.500],
  ["M9", 557.864, 14.500], ["M9", 557.864, 22.500], ["M9", 557.864, 30.500], ["M9", 659.864, 14.500],
  ["M9", 659.864, 22.500], ["M9", 659.864, 30.500], ["M9", 653.864, 14.500], ["M9", 653.864, 22.500],
  ["M9", 653.864, 30.500], ["M9", 647.864, 14.500], ["M9", 647.864, 22.500], ["M9", 647.864, 30.500],
  ["M9", 71.864, 59.500], ["M9", 71.864, 67.500], ["M9", 71.864, 75.500], ["M9", 65.864, 59.500],
  ["M9", 65.864, 67.500], ["M9", 65.864, 75.500], ["M9", 59.864, 59.500], ["M9", 59.864, 67.500],
  ["M9", 59.864, 75.500], ["M9", 161.864, 59.500], ["M9", 161.864, 67.500], ["M9", 161.864, 75.500],
  ["M9", 155.864, 59.500], ["M9", 155.864, 67.500], ["M9", 155.864, 75.500], ["M9", 149.864, 59.500],
  ["M9", 149.864, 67.500], ["M9", 149.864, 75.500], ["M9", 251.864, 59.500], ["M9", 251.864, 67.500],
  ["M9", 251.864, 75.500], ["M9", 245.864, 59.500], ["M9", 245.864, 67.500], ["M9", 245.864, 75.500],
  ["M9", 239.864, 59.500], ["M9", 239.864, 67.500], ["M9", 239.864, 75.500], ["M9", 341.864, 59.500],
  ["M9", 341.864, 67.500], ["M9", 341.864, 75.500], ["M9", 335.864, 59.500], ["M9", 335.864, 67.500],
  ["M9", 335.864, 75.500], ["M9", 329.864, 59.500], ["M9", 329.864, 67.500], ["M9", 329.864, 75.500],
  ["M9", 431.864, 59.500], ["M9", 431.864, 67.500], ["M9", 431.864, 75.500], ["M9", 425.864, 59.500],
  ["M9", 425.864, 67.500], ["M9", 425.864, 75.500], ["M9", 419.864, 59.500], ["M9", 419.864, 67.500],
  ["M9", 419.864, 75.500], ["M9", 521.864, 59.500], ["M9", 521.864, 67.500], ["M9", 521.864, 75.500],
  ["M9", 515.864, 59.500], ["M9", 515.864, 67.500], ["M9", 515.864, 75.500], ["M9", 509.864, 59.500],
  ["M9", 509.864, 67.500], ["M9", 509.864, 75.500], ["M9", 611.864, 59.500], ["M9", 611.864, 67.500],
  ["M9", 611.864, 75.500], ["M9", 605.864, 59.500], ["M9", 605.864, 67.500], ["M9", 605.864, 75.500],
  ["M9", 599.864, 59.500], ["M9", 599.864, 67.500], ["M9", 599.864, 75.500], ["M9", 701.864, 59.500],
  ["M9", 701.864, 67.500], ["M9", 701.864, 75.500], ["M9", 695.864, 59.500], ["M9", 695.864, 67.500],
  ["M9", 695.864, 75.500], ["M9", 689.864, 59.500], ["M9", 689.864, 67.500], ["M9", 689.864, 75.500],
  ["M9", 29.864, 104.500], ["M9", 29.864, 112.500], ["M9", 29.864, 120.500], ["M9", 23.864, 104.500],
  ["M9", 23.864, 112.500], ["M9", 23.864, 120.500], ["M9", 17.864, 104.500], ["M9", 17.864, 112.500],
  ["M9", 17.864, 120.500], ["M9", 119.864, 104.500], ["M9", 119.864, 112.500], ["M9", 119.864, 120.500],
  ["M9", 113.864, 104.500], ["M9", 113.864, 112.500], ["M9", 113.864, 120.500], ["M9", 107.864, 104.500],
  ["M9", 107.864, 112.500], ["M9", 107.864, 120.500], ["M9", 209.864, 104.500], ["M9", 209.864, 112.500],
  ["M9", 209.864, 120.500], ["M9", 203.864, 104.500], ["M9", 203.864, 112.500], ["M9", 203.864, 120.500],
  ["M9", 197.864, 104.500], ["M9", 197.864, 112.500], ["M9", 197.864, 120.500], ["M9", 299.864, 104.500],
  ["M9", 299.864, 112.500], ["M9", 299.864, 120.500], ["M9", 293.864, 104.500], ["M9", 293.864, 112.500],
  ["M9", 293.864, 120.500], ["M9", 287.864, 104.500], ["M9", 287.864, 112.500], ["M9", 287.864, 120.500],
  ["M9", 389.864, 104.500], ["M9", 389.864, 112.500], ["M9", 389.864, 120.500], ["M9", 383.864, 104.500],
  ["M9", 383.864, 112.500], ["M9", 383.864, 120.500], ["M9", 377.864, 104.500], ["M9", 377.864, 112.500],
  ["M9", 377.864, 120.500], ["M9", 479.864, 104.500], ["M9", 479.864, 112.500], ["M9", 479.864, 120.500],
  ["M9", 473.864, 104.500], ["M9", 473.864, 112.500], ["M9", 473.864, 120.500], ["M9", 467.864, 104.500],
  ["M9", 467.864, 112.500], ["M9", 467.864, 120.500], ["M9", 569.864, 104.500], ["M9", 569.864, 112.500],
  ["M9", 569.864, 120.500], ["M9", 563.864, 104.500], ["M9", 563.864, 112.500], ["M9", 563.864, 120.500],
  ["M9", 557.864, 104.500], ["M9", 557.864, 112.500], ["M9", 557.864, 120.500], ["M9", 659.864, 104.500],
  ["M9", 659.864, 112.500], ["M9", 659.864, 120.500], ["M9", 653.864, 104.500], ["M9", 653.864, 112.500],
  ["M9", 653.864, 120.500], ["M9", 647.864, 104.500], ["M9", 647.864, 112.500], ["M9", 647.864, 120.500],
  ["M9", 71.864, 149.500], ["M9", 71.864, 157.500], ["M9", 71.864, 165.500], ["M9", 65.864, 149.500],
  ["M9", 65.864, 157.500], ["M9", 65.864, 165.500], ["M9", 59.864, 149.500], ["M9", 59.864, 157.500],
  ["M9", 59.864, 165.500], ["M9", 161.864, 149.500], ["M9", 161.864, 157.500], ["M9", 161.864, 165.500],
  ["M9", 155.864, 149.500], ["M9", 155.864, 157.500], ["M9", 155.864, 165.500], ["M9", 149.864, 149.500],
  ["M9", 149.864, 157.500], ["M9", 149.864, 165.500], ["M9", 251.864, 149.500], ["M9", 251.864, 157.500],
  ["M9", 251.864, 165.500], ["M9", 245.864, 149.500], ["M9", 245.864, 157.500], ["M9", 245.864, 165.500],
  ["M9", 239.864, 149.500], ["M9", 239.864, 157.500], ["M9", 239.864, 165.500], ["M9", 341.864, 149.500],
  ["M9", 341.864, 157.500], ["M9", 341.864, 165.500], ["M9", 335.864, 149.500], ["M9", 335.864, 157.500],
  ["M9", 335.864, 165.500], ["M9", 329.864, 149.500], ["M9", 329.864, 157.500], ["M9", 329.864, 165.500],
  ["M9", 431.864, 149.500], ["M9", 431.864, 157.500], ["M9", 431.864, 165.500], ["M9", 425.864, 149.500],
  ["M9", 425.864, 157.500], ["M9", 425.864, 165.500], ["M9", 419.864, 149.500], ["M9", 419.864, 157.500],
  ["M9", 419.864, 165.500], ["M9", 521.864, 149.500], ["M9", 521.864, 157.500], ["M9", 521.864, 165.500],
  ["M9", 515.864, 149.500], ["M9", 515.864, 157.500], ["M9", 515.864, 165.500], ["M9", 509.864, 149.500],
  ["M9", 509.864, 157.500], ["M9", 509.864, 165.500], ["M9", 611.864, 149.500], ["M9", 611.864, 157.500],
  ["M9", 611.864, 165.500], ["M9", 605.864, 149.500], ["M9", 605.864, 157.500], ["M9", 605.864, 165.500],
  ["M9", 599.864, 149.500], ["M9", 599.864, 157.500], ["M9", 599.864, 165.500], ["M9", 701.864, 149.500],
  ["M9", 701.864, 157.500], ["M9", 701.864, 165.500], ["M9", 695.864, 149.500], ["M9", 695.864, 157.500],
  ["M9", 695.864, 165.500], ["M9", 689.864, 149.500], ["M9", 689.864, 157.500], ["M9", 689.864, 165.500],
  ["M9", 29.864, 194.500], ["M9", 29.864, 202.500], ["M9", 29.864, 210.500], ["M9", 23.864, 194.500],
  ["M9", 23.864, 202.500], ["M9", 23.864, 210.500], ["M9", 17.864, 194.500], ["M9", 17.864, 202.500],
  ["M9", 17.864, 210.500], ["M9", 119.864, 194.500], ["M9", 119.864, 202.500], ["M9", 119.864, 210.500],
  ["M9", 113.864, 194.500], ["M9", 113.864, 202.500], ["M9", 113.864, 210.500], ["M9", 107.864, 194.500],
  ["M9", 107.864, 202.500], ["M9", 107.864, 210.500], ["M9", 209.864, 194.500], ["M9", 209.864, 202.500],
  ["M9", 209.864, 210.500], ["M9", 203.864, 194.500], ["M9", 203.864, 202.500], ["M9", 203.864, 210.500],
  ["M9", 197.864, 194.500], ["M9", 197.864, 202.500], ["M9", 197.864, 210.500], ["M9", 299.864, 194.500],
  ["M9", 299.864, 202.500], ["M9", 299.864, 210.500], ["M9", 293.864, 194.500], ["M9", 293.864, 202.500],
  ["M9", 293.864, 210.500], ["M9", 287.864, 194.500], ["M9", 287.864, 202.500], ["M9", 287.864, 210.500],
  ["M9", 389.864, 194.500], ["M9", 389.864, 202.500], ["M9", 389.864, 210.500], ["M9", 383.864, 194.500],
  ["M9", 383.864, 202.500], ["M9", 383.864, 210.500], ["M9", 377.864, 194.500], ["M9", 377.864, 202.500],
  ["M9", 377.864, 210.500], ["M9", 479.864, 194.500], ["M9", 479.864, 202.500], ["M9", 479.864, 210.500],
  ["M9", 473.864, 194.500], ["M9", 473.864, 202.500], ["M9", 473.864, 210.500], ["M9", 467.864, 194.500],
  ["M9", 467.864, 202.500], ["M9", 467.864, 210.500], ["M9", 569.864, 194.500], ["M9", 569.864, 202.500],
  ["M9", 569.864, 210.500], ["M9", 563.864, 194.500], ["M9", 563.864, 202.500], ["M9", 563.864, 210.500],
  ["M9", 557.864, 194.500], ["M9", 557.864, 202.500], ["M9", 557.864, 210.500], ["M9", 659.864, 194.500],
  ["M9", 659.864, 202.500], ["M9", 659.864, 210.500], ["M9", 653.864, 194.500], ["M9", 653.864, 202.500],
  ["M9", 653.864, 210.500], ["M9", 647.864, 194.500], ["M9", 647.864, 202.500], ["M9", 647.864, 210.500],
  ["M9", 71.864, 239.500], ["M9", 71.864, 247.500], ["M9", 71.864, 255.500], ["M9", 65.864, 239.500],
  ["M9", 65.864, 247.500], ["M9", 65.864, 255.500], ["M9", 59.864, 239.500], ["M9", 59.864, 247.500],
  ["M9", 59.864, 255.500], ["M9", 161.864, 239.500], ["M9", 161.864, 247.500], ["M9", 161.864, 255.500],
  ["M9", 155.864, 239.500], ["M9", 155.864, 247.500], ["M9", 155.864, 255.500], ["M9", 149.864, 239.500],
  ["M9", 149.864, 247.500], ["M9", 149.864, 255.500], ["M9", 251.864, 239.500], ["M9", 251.864, 247.500],
  ["M9", 251.864, 255.500], ["M9", 245.864, 239.500], ["M9", 245.864, 247.500], ["M9", 245.864, 255.500],
  ["M9", 239.864, 239.500], ["M9", 239.864, 247.500], ["M9", 239.864, 255.500], ["M9", 341.864, 239.500],
  ["M9", 341.864, 247.500], ["M9", 341.864, 255.500], ["M9", 335.864, 239.500], ["M9", 335.864, 247.500],
  ["M9", 335.864, 255.500], ["M9", 329.864, 239.500], ["M9", 329.864, 247.500], ["M9", 329.864, 255.500],
  ["M9", 29.864, 284.500], ["M9", 29.864, 292.500], ["M9", 29.864, 300.500], ["M9", 23.864, 284.500],
  ["M9", 23.864, 292.500], ["M9", 23.864, 300.500], ["M9", 17.864, 284.500], ["M9", 17.864, 292.500],
  ["M9", 17.864, 300.500], ["M9", 119.864, 284.500], ["M9", 119.864, 292.500], ["M9", 119.864, 300.500],
  ["M9", 113.864, 284.500], ["M9", 113.864, 292.500], ["M9", 113.864, 300.500], ["M9", 107.864, 284.500],
  ["M9", 107.864, 292.500], ["M9", 107.864, 300.500], ["M9", 209.864, 284.500], ["M9", 209.864, 292.500],
  ["M9", 209.864, 300.500], ["M9", 203.864, 284.500], ["M9", 203.864, 292.500], ["M9", 203.864, 300.500],
  ["M9", 197.864, 284.500], ["M9", 197.864, 292.500], ["M9", 197.864, 300.500], ["M9", 299.864, 284.500],
  ["M9", 299.864, 292.500], ["M9", 299.864, 300.500], ["M9", 293.864, 284.500], ["M9", 293.864, 292.500],
  ["M9", 293.864, 300.500], ["M9", 287.864, 284.500], ["M9", 287.864, 292.500], ["M9", 287.864, 300.500],
  ["M9", 71.864, 329.500], ["M9", 71.864, 337.500], ["M9", 71.864, 345.500], ["M9", 65.864, 329.500],
  ["M9", 65.864, 337.500], ["M9", 65.864, 345.500], ["M9", 59.864, 329.500], ["M9", 59.864, 337.500],
  ["M9", 59.864, 345.500], ["M9", 161.864, 329.500], ["M9", 161.864, 337.500], ["M9", 161.864, 345.500],
  ["M9", 155.864, 329.500], ["M9", 155.864, 337.500], ["M9", 155.864, 345.500], ["M9", 149.864, 329.500],
  ["M9", 149.864, 337.500], ["M9", 149.864, 345.500], ["M9", 251.864, 329.500], ["M9", 251.864, 337.500],
  ["M9", 251.864, 345.500], ["M9", 245.864, 329.500], ["M9", 245.864, 337.500], ["M9", 245.864, 345.500],
  ["M9", 239.864, 329.500], ["M9", 239.864, 337.500], ["M9", 239.864, 345.500], ["M9", 341.864, 329.500],
  ["M9", 341.864, 337.500], ["M9", 341.864, 345.500], ["M9", 335.864, 329.500], ["M9", 335.864, 337.500],
  ["M9", 335.864, 345.500], ["M9", 329.864, 329.500], ["M9", 329.864, 337.500], ["M9", 329.864, 345.500],
  ["M9", 29.864, 374.500], ["M9", 29.864, 382.500], ["M9", 23.864, 374.500], ["M9", 23.864, 382.500],
  ["M9", 17.864, 374.500], ["M9", 17.864, 382.500], ["M9", 119.864, 374.500], ["M9", 119.864, 382.500],
  ["M9", 113.864, 374.500], ["M9", 113.864, 382.500], ["M9", 107.864, 374.500], ["M9", 107.864, 382.500],
  ["M9", 209.864, 374.500], ["M9", 209.864, 382.500], ["M9", 203.864, 374.500], ["M9", 203.864, 382.500],
  ["M9", 197.864, 374.500], ["M9", 197.864, 382.500], ["M9", 299.864, 374.500], ["M9", 299.864, 382.500],
  ["M9", 293.864, 374.500], ["M9", 293.864, 382.500], ["M9", 287.864, 374.500], ["M9", 287.864, 382.500],
]
# VSS: 56 bumps, 492 feed points
sources.VSS = [
  ["M9", 74.864, 14.500], ["M9", 74.864, 22.500], ["M9", 74.864, 30.500], ["M9", 68.864, 14.500],
  ["M9", 68.864, 22.500], ["M9", 68.864, 30.500], ["M9", 62.864, 14.500], ["M9", 62.864, 22.500],
  ["M9", 62.864, 30.500], ["M9", 164.864, 14.500], ["M9", 164.864, 22.500], ["M9", 164.864, 30.500],
  ["M9", 158.864, 14.500], ["M9", 158.864, 22.500], ["M9", 158.864, 30.500], ["M9", 152.864, 14.500],
  ["M9", 152.864, 22.500], ["M9", 152.864, 30.500], ["M9", 254.864, 14.500], ["M9", 254.864, 22.500],
  ["M9", 254.864, 30.500], ["M9", 248.864, 14.500], ["M9", 248.864, 22.500], ["M9", 248.864, 30.500],
  ["M9", 242.864, 14.500], ["M9", 242.864, 22.500], ["M9", 242.864, 30.500], ["M9", 344.864, 14.500],
  ["M9", 344.864, 22.500], ["M9", 344.864, 30.500], ["M9", 338.864, 14.500], ["M9", 338.864, 22.500],
  ["M9", 338.864, 30.500], ["M9", 332.864, 14.500], ["M9", 332.864, 22.500], ["M9", 332.864, 30.500],
  ["M9", 434.864, 14.500], ["M9", 434.864, 22.500], ["M9", 434.864, 30.500], ["M9", 428.864, 14.500],
  ["M9", 428.864, 22.500], ["M9", 428.864, 30.500], ["M9", 422.864, 14.500], ["M9", 422.864, 22.500],
  ["M9", 422.864, 30.500], ["M9", 524.864, 14.500], ["M9", 524.864, 22.500], ["M9", 524.864, 30.500],
  ["M9", 518.864, 14.500], ["M9", 518.864, 22.500], ["M9", 518.864, 30.500], ["M9", 512.864, 14.500],
  ["M9", 512.864, 22.500], ["M9", 512.864, 30.500], ["M9", 614.864, 14.500], ["M9", 614.864, 22.500],
  ["M9", 614.864, 30.500], ["M9", 608.864, 14.500], ["M9", 608.864, 22.500], ["M9", 608.864, 30.500],
  ["M9", 602.864, 14.500], ["M9", 602.864, 22.500], ["M9", 602.864, 30.500], ["M9", 704.864, 14.500],
  ["M9", 704.864, 22.500], ["M9", 704.864, 30.500], ["M9", 698.864, 14.500], ["M9", 698.864, 22.500],
  ["M9", 698.864, 30.500], ["M9", 692.864, 14.500], ["M9", 692.864, 22.500], ["M9", 692.864, 30.500],
  ["M9", 26.864, 59.500], ["M9", 26.864, 67.500], ["M9", 26.864, 75.500], ["M9", 20.864, 59.500],
  ["M9", 20.864, 67.500], ["M9", 20.864, 75.500], ["M9", 14.864, 59.500], ["M9", 14.864, 67.500],
  ["M9", 14.864, 75.500], ["M9", 116.864, 59.500], ["M9", 116.864, 67.500], ["M9", 116.864, 75.500],
  ["M9", 110.864, 59.500], ["M9", 110.864, 67.500], ["M9", 110.864, 75.500], ["M9", 104.864, 59.500],
  ["M9", 104.864, 67.500], ["M9", 104.864, 75.500], ["M9", 206.864, 59.500], ["M9", 206.864, 67.500],
  ["M9", 206.864, 75.500], ["M9", 200.864, 59.500], ["M9", 200.864, 67.500], ["M9", 200.864, 75.500],
  ["M9", 194.864, 59.500], ["M9", 194.864, 67.500], ["M9", 194.864, 75.500], ["M9", 296.864, 59.500],
  ["M9", 296.864, 67.500], ["M9", 296.864, 75.500], ["M9", 290.864, 59.500], ["M9", 290.864, 67.500],
  ["M9", 290.864, 75.500], ["M9", 284.864, 59.500], ["M9", 284.864, 67.500], ["M9", 284.864, 75.500],
  ["M9", 386.864, 59.500], ["M9", 386.864, 67.500], ["M9", 386.864, 75.500], ["M9", 380.864, 59.500],
  ["M9", 380.864, 67.500], ["M9", 380.864, 75.500], ["M9", 374.864, 59.500], ["M9", 374.864, 67.500],
  ["M9", 374.864, 75.500], ["M9", 476.864, 59.500], ["M9", 476.864, 67.500], ["M9", 476.864, 75.500],
  ["M9", 470.864, 59.500], ["M9", 470.864, 67.500], ["M9", 470.864, 75.500], ["M9", 464.864, 59.500],
  ["M9", 464.864, 67.500], ["M9", 464.864, 75.500], ["M9", 566.864, 59.500], ["M9", 566.864, 67.500],
  ["M9", 566.864, 75.500], ["M9", 560.864, 59.500], ["M9", 560.864, 67.500], ["M9", 560.864, 75.500],
  ["M9", 554.864, 59.500], ["M9", 554.864, 67.500], ["M9", 554.864, 75.500], ["M9", 656.864, 59.500],
  ["M9", 656.864, 67.500], ["M9", 656.864, 75.500], ["M9", 650.864, 59.500], ["M9", 650.864, 67.500],
  ["M9", 650.864, 75.500], ["M9", 644.864, 59.500], ["M9", 644.864, 67.500], ["M9", 644.864, 75.500],
  ["M9", 74.864, 104.500], ["M9", 74.864, 112.500], ["M9", 74.864, 120.500], ["M9", 68.864, 104.500],
  ["M9", 68.864, 112.500], ["M9", 68.864, 120.500], ["M9", 62.864, 104.500], ["M9", 62.864, 112.500],
  ["M9", 62.864, 120.500], ["M9", 164.864, 104.500], ["M9", 164.864, 112.500], ["M9", 164.864, 120.500],
  ["M9", 158.864, 104.500], ["M9", 158.864, 112.500], ["M9", 158.864, 120.500], ["M9", 152.864, 104.500],
  ["M9", 152.864, 112.500], ["M9", 152.864, 120.500], ["M9", 254.864, 104.500], ["M9", 254.864, 112.500],
  ["M9", 254.864, 120.500], ["M9", 248.864, 104.500], ["M9", 248.864, 112.500], ["M9", 248.864, 120.500],
  ["M9", 242.864, 104.500], ["M9", 242.864, 112.500], ["M9", 242.864, 120.500], ["M9", 344.864, 104.500],
  ["M9", 344.864, 112.500], ["M9", 344.864, 120.500], ["M9", 338.864, 104.500], ["M9", 338.864, 112.500],
  ["M9", 338.864, 120.500], ["M9", 332.864, 104.500], ["M9", 332.864, 112.500], ["M9", 332.864, 120.500],
  ["M9", 434.864, 104.500], ["M9", 434.864, 112.500], ["M9", 434.864, 120.500], ["M9", 428.864, 104.500],
  ["M9", 428.864, 112.500], ["M9", 428.864, 120.500], ["M9", 422.864, 104.500], ["M9", 422.864, 112.500],
  ["M9", 422.864, 120.500], ["M9", 524.864, 104.500], ["M9", 524.864, 112.500], ["M9", 524.864, 120.500],
  ["M9", 518.864, 104.500], ["M9", 518.864, 112.500], ["M9", 518.864, 120.500], ["M9", 512.864, 104.500],
  ["M9", 512.864, 112.500], ["M9", 512.864, 120.500], ["M9", 614.864, 104.500], ["M9", 614.864, 112.500],
  ["M9", 614.864, 120.500], ["M9", 608.864, 104.500], ["M9", 608.864, 112.500], ["M9", 608.864, 120.500],
  ["M9", 602.864, 104.500], ["M9", 602.864, 112.500], ["M9", 602.864, 120.500], ["M9", 704.864, 104.500],
  ["M9", 704.864, 112.500], ["M9", 704.864, 120.500], ["M9", 698.864, 104.500], ["M9", 698.864, 112.500],
  ["M9", 698.864, 120.500], ["M9", 692.864, 104.500], ["M9", 692.864, 112.500], ["M9", 692.864, 120.500],
  ["M9", 26.864, 149.500], ["M9", 26.864, 157.500], ["M9", 26.864, 165.500], ["M9", 20.864, 149.500],
  ["M9", 20.864, 157.500], ["M9", 20.864, 165.500], ["M9", 14.864, 149.500], ["M9", 14.864, 157.500],
  ["M9", 14.864, 165.500], ["M9", 116.864, 149.500], ["M9", 116.864, 157.500], ["M9", 116.864, 165.500],
  ["M9", 110.864, 149.500], ["M9", 110.864, 157.500], ["M9", 110.864, 165.500], ["M9", 104.864, 149.500],
  ["M9", 104.864, 157.500], ["M9", 104.864, 165.500], ["M9", 206.864, 149.500], ["M9", 206.864, 157.500],
  ["M9", 206.864, 165.500], ["M9", 200.864, 149.500], ["M9", 200.864, 157.500], ["M9", 200.864, 165.500],
  ["M9", 194.864, 149.500], ["M9", 194.864, 157.500], ["M9", 194.864, 165.500], ["M9", 296.864, 149.500],
  ["M9", 296.864, 157.500], ["M9", 296.864, 165.500], ["M9", 290.864, 149.500], ["M9", 290.864, 157.500],
  ["M9", 290.864, 165.500], ["M9", 284.864, 149.500], ["M9", 284.864, 157.500], ["M9", 284.864, 165.500],
  ["M9", 386.864, 149.500], ["M9", 386.864, 157.500], ["M9", 386.864, 165.500], ["M9", 380.864, 149.500],
  ["M9", 380.864, 157.500], ["M9", 380.864, 165.500], ["M9", 374.864, 149.500], ["M9", 374.864, 157.500],
  ["M9", 374.864, 165.500], ["M9", 476.864, 149.500], ["M9", 476.864, 157.500], ["M9", 476.864, 165.500],
  ["M9", 470.864, 149.500], ["M9", 470.864, 157.500], ["M9", 470.864, 165.500], ["M9", 464.864, 149.500],
  ["M9", 464.864, 157.500], ["M9", 464.864, 165.500], ["M9", 566.864, 149.500], ["M9", 566.864, 157.500],
  ["M9", 566.864, 165.500], ["M9", 560.864, 149.500], ["M9", 560.864, 157.500], ["M9", 560.864, 165.500],
  ["M9", 554.864, 149.500], ["M9", 554.864, 157.500], ["M9", 554.864, 165.500], ["M9", 656.864, 149.500],
  ["M9", 656.864, 157.500], ["M9", 656.864, 165.500], ["M9", 650.864, 149.500], ["M9", 650.864, 157.500],
  ["M9", 650.864, 165.500], ["M9", 644.864, 149.500], ["M9", 644.864, 157.500], ["M9", 644.864, 165.500],
  ["M9", 74.864, 194.500], ["M9", 74.864, 202.500], ["M9", 74.864, 210.500], ["M9", 68.864, 194.500],
  ["M9", 68.864, 202.500], ["M9", 68.864, 210.500], ["M9", 62.864, 194.500], ["M9", 62.864, 202.500],
  ["M9", 62.864, 210.500], ["M9", 164.864, 194.500], ["M9", 164.864, 202.500], ["M9", 164.864, 210.500],
  ["M9", 158.864, 194.500], ["M9", 158.864, 202.500], ["M9", 158.864, 210.500], ["M9", 152.864, 194.500],
  ["M9", 152.864, 202.500], ["M9", 152.864, 210.500], ["M9", 254.864, 194.500], ["M9", 254.864, 202.500],
  ["M9", 254.864, 210.500], ["M9", 248.864, 194.500], ["M9", 248.864, 202.500], ["M9", 248.864, 210.500],
  ["M9", 242.864, 194.500], ["M9", 242.864, 202.500], ["M9", 242.864, 210.500], ["M9", 344.864, 194.500],
  ["M9", 344.864, 202.500], ["M9", 344.864, 210.500], ["M9", 338.864, 194.500], ["M9", 338.864, 202.500],
  ["M9", 338.864, 210.500], ["M9", 332.864, 194.500], ["M9", 332.864, 202.500], ["M9", 332.864, 210.500],
  ["M9", 434.864, 194.500], ["M9", 434.864, 202.500], ["M9", 434.864, 210.500], ["M9", 428.864, 194.500],
  ["M9", 428.864, 202.500], ["M9", 428.864, 210.500], ["M9", 422.864, 194.500], ["M9", 422.864, 202.500],
  ["M9", 422.864, 210.500], ["M9", 524.864, 194.500], ["M9", 524.864, 202.500], ["M9", 524.864, 210.500],
  ["M9", 518.864, 194.500], ["M9", 518.864, 202.500], ["M9", 518.864, 210.500], ["M9", 512.864, 194.500],
  ["M9", 512.864, 202.500], ["M9", 512.864, 210.500], ["M9", 614.864, 194.500], ["M9", 614.864, 202.500],
  ["M9", 614.864, 210.500], ["M9", 608.864, 194.500], ["M9", 608.864, 202.500], ["M9", 608.864, 210.500],
  ["M9", 602.864, 194.500], ["M9", 602.864, 202.500], ["M9", 602.864, 210.500], ["M9", 704.864, 194.500],
  ["M9", 704.864, 202.500], ["M9", 704.864, 210.500], ["M9", 698.864, 194.500], ["M9", 698.864, 202.500],
  ["M9", 698.864, 210.500], ["M9", 692.864, 194.500], ["M9", 692.864, 202.500], ["M9", 692.864, 210.500],
  ["M9", 26.864, 239.500], ["M9", 26.864, 247.500], ["M9", 26.864, 255.500], ["M9", 20.864, 239.500],
  ["M9", 20.864, 247.500], ["M9", 20.864, 255.500], ["M9", 14.864, 239.500], ["M9", 14.864, 247.500],
  ["M9", 14.864, 255.500], ["M9", 116.864, 239.500], ["M9", 116.864, 247.500], ["M9", 116.864, 255.500],
  ["M9", 110.864, 239.500], ["M9", 110.864, 247.500], ["M9", 110.864, 255.500], ["M9", 104.864, 239.500],
  ["M9", 104.864, 247.500], ["M9", 104.864, 255.500], ["M9", 206.864, 239.500], ["M9", 206.864, 247.500],
  ["M9", 206.864, 255.500], ["M9", 200.864, 239.500], ["M9", 200.864, 247.500], ["M9", 200.864, 255.500],
  ["M9", 194.864, 239.500], ["M9", 194.864, 247.500], ["M9", 194.864, 255.500], ["M9", 296.864, 239.500],
  ["M9", 296.864, 247.500], ["M9", 296.864, 255.500], ["M9", 290.864, 239.500], ["M9", 290.864, 247.500],
  ["M9", 290.864, 255.500], ["M9", 284.864, 239.500], ["M9", 284.864, 247.500], ["M9", 284.864, 255.500],
  ["M9", 74.864, 284.500], ["M9", 74.864, 292.500], ["M9", 74.864, 300.500], ["M9", 68.864, 284.500],
  ["M9", 68.864, 292.500], ["M9", 68.864, 300.500], ["M9", 62.864, 284.500], ["M9", 62.864, 292.500],
  ["M9", 62.864, 300.500], ["M9", 164.864, 284.500], ["M9", 164.864, 292.500], ["M9", 164.864, 300.500],
  ["M9", 158.864, 284.500], ["M9", 158.864, 292.500], ["M9", 158.864, 300.500], ["M9", 152.864, 284.500],
  ["M9", 152.864, 292.500], ["M9", 152.864, 300.500], ["M9", 254.864, 284.500], ["M9", 254.864, 292.500],
  ["M9", 254.864, 300.500], ["M9", 248.864, 284.500], ["M9", 248.864, 292.500], ["M9", 248.864, 300.500],
  ["M9", 242.864, 284.500], ["M9", 242.864, 292.500], ["M9", 242.864, 300.500], ["M9", 344.864, 284.500],
  ["M9", 344.864, 292.500], ["M9", 344.864, 300.500], ["M9", 338.864, 284.500], ["M9", 338.864, 292.500],
  ["M9", 338.864, 300.500], ["M9", 332.864, 284.500], ["M9", 332.864, 292.500], ["M9", 332.864, 300.500],
  ["M9", 26.864, 329.500], ["M9", 26.864, 337.500], ["M9", 26.864, 345.500], ["M9", 20.864, 329.500],
  ["M9", 20.864, 337.500], ["M9", 20.864, 345.500], ["M9", 14.864, 329.500], ["M9", 14.864, 337.500],
  ["M9", 14.864, 345.500], ["M9", 116.864, 329.500], ["M9", 116.864, 337.500], ["M9", 116.864, 345.500],
  ["M9", 110.864, 329.500], ["M9", 110.864, 337.500], ["M9", 110.864, 345.500], ["M9", 104.864, 329.500],
  ["M9", 104.864, 337.500], ["M9", 104.864, 345.500], ["M9", 206.864, 329.500], ["M9", 206.864, 337.500],
  ["M9", 206.864, 345.500], ["M9", 200.864, 329.500], ["M9", 200.864, 337.500], ["M9", 200.864, 345.500],
  ["M9", 194.864, 329.500], ["M9", 194.864, 337.500], ["M9", 194.864, 345.500], ["M9", 296.864, 329.500],
  ["M9", 296.864, 337.500], ["M9", 296.864, 345.500], ["M9", 290.864, 329.500], ["M9", 290.864, 337.500],
  ["M9", 290.864, 345.500], ["M9", 284.864, 329.500], ["M9", 284.864, 337.500], ["M9", 284.864, 345.500],
  ["M9", 74.864, 374.500], ["M9", 74.864, 382.500], ["M9", 68.864, 374.500], ["M9", 68.864, 382.500],
  ["M9", 62.864, 374.500], ["M9", 62.864, 382.500], ["M9", 164.864, 374.500], ["M9", 164.864, 382.500],
  ["M9", 158.864, 374.500], ["M9", 158.864, 382.500], ["M9", 152.864, 374.500], ["M9", 152.864, 382.500],
  ["M9", 254.864, 374.500], ["M9", 254.864, 382.500], ["M9", 248.864, 374.500], ["M9", 248.864, 382.500],
  ["M9", 242.864, 374.500], ["M9", 242.864, 382.500], ["M9", 344.864, 374.500], ["M9", 344.864, 382.500],
  ["M9", 338.864, 374.500], ["M9", 338.864, 382.500], ["M9", 332.864, 374.500], ["M9", 332.864, 382.500],
]

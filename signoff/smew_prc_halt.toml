include = "signoff/smew_prc_halt.limits.toml"
design = "eco/design.json"

# Release 1.1, the trading halt, as a functional ECO on the release 1.0.1
# database. Its design and testbench are the patched copies that make
# eco-sources writes under build/eco/src. The ECO flow writes its database
# to build/flow/halt. The [frozen] table against the release 1.0.1 database,
# the ECO's own targets (cells added and moved, nets rerouted), and the
# layout settings (modes, crossings, scan, power, faults) join this file with
# that flow, so until then only the function groups run:
# signoff run signoff/smew_prc_halt.toml --only lock,design,bench,coverage,mutants

[files]
odb = "build/flow/halt/final.odb"

# MACROS
# The bench's models stand in for all three, as at level smew_prc.

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/prc_macro_models.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/prc_macro_models.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/prc_macro_models.sv"]

# SCAN
# As at level smew_prc. The mutant analysis also reads the held scan_en, to set
# aside mutants that show only when a clock gate's test pin rises.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop and sixteen chains are stitched by location after global placement"

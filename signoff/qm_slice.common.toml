[[macro]]
name = "fakeram_256x128"
model = ["tb/models/qm_fault_pkg.sv", "tb/models/bank_enable_check.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/qm_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/qm_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

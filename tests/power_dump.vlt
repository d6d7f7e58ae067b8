`verilator_config

// Only the DUT's nets and cell pins go into the VCD.
tracing_off -scope "power_dump*"
tracing_on -scope "power_dump.bench.dut*"

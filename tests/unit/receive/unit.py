import records

TOP = "receive_tb"
SOURCES = ["rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv", "rtl/common/reset_stage.sv",
           "rtl/common/crossing_reset.sv", "rtl/common/cdc_fifo.sv", "rtl/receive/*.sv"]
PRIMITIVES = ["models.vlt", "IDDRX2F.sv", "CLKDIVF.sv", "ECLKSYNCB.sv"]
BENCH = ["bench.vlt"] + ["../../../sim/primitives/" + name for name in PRIMITIVES] + ["lvds_pattern.sv", "lvds_converter.sv", "receive_tb.sv"]
TIMEOUT = 300


def generate(folder, seed, corrupt=False):
    folder = records.folder(folder)
    records.write(folder / "receive_config.hex", [[(int(corrupt), 4)]])
    return {"settings": 1}

--timing
--timescale 1ns/1ps
sim/primitives/models.vlt
sim/primitives/CLKDIVF.sv
sim/primitives/DCCA.sv
sim/primitives/ECLKSYNCB.sv
sim/primitives/EHXPLLL.sv
sim/primitives/IDDRX2F.sv
sim/primitives/MULT18X18D.sv
sim/primitives/ODDRX1F.sv
sim/primitives/OFS1P3DX.sv
sim/primitives/OSCG.sv

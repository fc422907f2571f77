# Hand-off view settings

# Cut resistances in ohms for the extraction, as the platform's setRC.tcl gives
# them in kilohms. V9 has no value there and takes that of V8.
set views(via_resistance) {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# IR drop at SS with each SRAM at 3 mW, each supply fed at points along its M9
# pin shapes, this far apart (um)
set views(ir_corner) SS
set views(ir_voltage) {VDD 0.63 VSS 0.0}
set views(macro_power) 3.0e-3
set views(source_step) 10.8

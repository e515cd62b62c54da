models/AND2x2_ASAP7_75t_R.sv
models/ICGx1_ASAP7_75t_R.sv

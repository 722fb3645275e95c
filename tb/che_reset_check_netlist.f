tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/che_reset_check_tb.sv
tb/che_reset_check_netlist_tb.sv

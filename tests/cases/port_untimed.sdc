# Bad input for the port slack report: the functional constraints with every L1D return port cut from timing
source [file join [file dirname [info script]] .. .. constraints lap_func.sdc]
set_false_path -from [get_ports ldret*]

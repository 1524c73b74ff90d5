# maracas_alb functional mode
set_units -time ps -capacitance fF
set constraints [file dirname [info script]]

source $constraints/clocks_func.sdc
source $constraints/environment.sdc
source $constraints/ports_func.sdc
source $constraints/crossings.sdc

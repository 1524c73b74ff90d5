# maracas_alb scan shift mode
set_units -time ps -capacitance fF
set constraints [file dirname [info script]]

source $constraints/clocks_shift.sdc
source $constraints/environment.sdc
source $constraints/ports_shift.sdc
source $constraints/crossings.sdc

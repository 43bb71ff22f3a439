set mode func
set constraints [file dirname [info script]]

source [file join $constraints clocks.sdc]
source [file join $constraints test.sdc]
source [file join $constraints environment.sdc]

source /opt/signoff/sdc.tcl
source [file join $constraints west.sdc]
source [file join $constraints east.sdc]
source [file join $constraints ahb.sdc]
source [file join $constraints tap.sdc]
source [file join $constraints scan.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]

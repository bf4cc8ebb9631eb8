# clid constraints of the 1.25 GHz grade, functional mode

set clid_core_period 800
set clid_mode func
source [file join [file dirname [info script]] clid_common.sdc]

# clid constraints, functional mode

set clid_mode func
source [file join [file dirname [info script]] clid_common.sdc]

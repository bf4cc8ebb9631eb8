# clid constraints, scan shift mode

set clid_mode shift
source [file join [file dirname [info script]] clid_common.sdc]

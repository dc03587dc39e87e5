# SPEED GRADE 1.1 GHZ
set grade 1g1
source [file join [file dirname [info script]] shift.sdc]

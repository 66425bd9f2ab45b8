# Speed grade settings

# Start from release 1.4
source [file join [file dirname [info script]] power_settings.tcl]

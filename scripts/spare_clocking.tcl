# Spare flop clocking of a level's settings

lassign $argv settings variable
set handle [open $settings]
set text [read $handle]
close $handle

# Give each environment variable that the settings read a blank value where it is
# unset, because the settings name the build's files and only one setting is wanted
foreach {- name} [regexp -all -inline {::env\((\w+)\)} $text] {
    if {![info exists ::env($name)]} {
        set ::env($name) ""
    }
}

source $settings
puts [set $variable]

# turn_macro.tcl LAYOUT COPY: a copy of a DEF with the first row memory
# mirrored, which check_floorplan must refuse
lassign $argv source copy

set file [open $source]
set text [read $file]
close $file

set turned [regsub {(\n\s*-\s+\S+\s+fakeram\w*\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(F?)N(\s*;)} $text \
    {\1\2S\3} text]
if {!$turned} {
    error "no row memory in $source"
}

set file [open $copy w]
puts -nonewline $file $text
close $file

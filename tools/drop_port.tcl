# drop_port.tcl NETLIST COPY PORT: a copy of a flat netlist in which an
# output port becomes an inner wire
lassign $argv source copy port

set file [open $source]
set text [read $file]
close $file

set end [string first ");" $text]
set header [string range $text 0 [expr {$end + 1}]]
regexp {^(.*?\()(.*)\);$} $header -> opening ports
set kept [lsearch -all -inline -not -exact [lmap name [split $ports ,] { string trim $name }] $port]
set header "$opening[join $kept {, }]);"

set body [string range $text [expr {$end + 2}] end]
set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $body {\1wire\2 PORT;} body]
if {$count != 1} {
    error "no output declaration of $port in $source"
}
set body [string map [list " PORT;" " $port;"] $body]

set file [open $copy w]
puts -nonewline $file "$header$body"
close $file

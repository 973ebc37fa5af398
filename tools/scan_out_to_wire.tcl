if {[llength $argv] != 2} {
    puts stderr "usage: scan_out_to_wire.tcl NETLIST COPY"
    exit 2
}
lassign $argv netlist copy

set channel [open $netlist r]
set text [read $channel]
close $channel

# drop scan_out from the port list of the top and declare it as a wire
set header_end [string first ";" $text [string first "module prs_slice" $text]]
if {$header_end < 0} {
    puts stderr "scan_out_to_wire: $netlist has no module prs_slice"
    exit 1
}
set header [string range $text 0 $header_end]
set dropped [regsub {,\s*scan_out(?=[\s,)])|scan_out\s*,\s*} $header {} header]
set declared [regsub -line {^(\s*)output(\s+(?:wire\s+)?\[8:0\]\s+scan_out\s*;)} [string range $text $header_end+1 end] {\1wire\2} body]
if {$dropped != 1 || $declared != 1} {
    puts stderr "scan_out_to_wire: $netlist has no single scan_out port to drop"
    exit 1
}

set channel [open $copy w]
puts -nonewline $channel $header$body
close $channel

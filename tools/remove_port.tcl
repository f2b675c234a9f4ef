lassign $argv top port source target

set in [open $source]
set text [read $in]
close $in

# MODULE
set start -1
foreach form [list "module ${top}(" "module $top " "module \\$top "] {
    set start [string first $form $text]
    if {$start >= 0} break
}
if {$start < 0} {
    puts stderr "remove_port: no module $top in $source"
    exit 1
}
set header_end [string first ";" $text $start]
set body_end [string first "endmodule" $text $header_end]
set header [string range $text $start $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

# PORT LIST
if {![regexp "\[(,\]\\s*$port\\s*\[,)\]" $header]} {
    puts stderr "remove_port: $port is not in the port list of $top"
    exit 1
}
regsub "(\[(\])\\s*$port\\s*,\\s*" $header {\1} header
regsub ",\\s*$port\\s*," $header "," header
regsub "\\s*,\\s*${port}(\\s*\\))" $header {\1} header
regsub "\\(\\s*$port\\s*\\)" $header "()" header
if {[regexp "\[(,\]\\s*$port\\s*\[,)\]" $header]} {
    puts stderr "remove_port: $port is still in the port list of $top"
    exit 1
}

# DECLARATION
# The output becomes a plain wire, so that whatever drives it inside stays and nothing else changes.
set declaration "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;"
if {[regsub -line $declaration $body "\\1wire\\2$port;" body] != 1} {
    puts stderr "remove_port: no single output declaration of $port in $top"
    exit 1
}

set out [open $target w]
puts -nonewline $out [string range $text 0 [expr {$start - 1}]]
puts -nonewline $out $header
puts -nonewline $out $body
puts -nonewline $out [string range $text $body_end end]
close $out

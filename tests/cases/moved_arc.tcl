# ==========================================================================
# moved_arc.tcl  Slow timing model with one setup arc 20 ps late
# ==========================================================================
# Bad input of scripts/check_views.sh, which must fail on it.
# Usage: openroad -exit -no_splash tests/cases/moved_arc.tcl

set source build/views/abelia_fim_slow.lib
set out    build/tests
file mkdir $out

set channel [open $source]
set text [read $channel]
close $channel

# Rise setup constraint of req_data[0]
set pin [string first {pin("req_data[0]")} $text]
set setup [string first {timing_type : setup_rising;} $text $pin]
if {$pin < 0 || $setup < 0 || ![regexp -indices -start $setup {rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    error "moved_arc: no rise setup arc of req_data\[0\] in $source"
}
set old [string range $text {*}$value]
set new [format %.5f [expr {$old + 20.0}]]
set text [string replace $text {*}$value $new]

set channel [open $out/moved_arc_slow.lib w]
puts -nonewline $channel $text
close $channel
puts "moved_arc: req_data\[0\] setup rise $old ps, now $new ps"

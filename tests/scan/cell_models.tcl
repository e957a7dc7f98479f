yosys -import

foreach liberty $::env(GATES_LIBERTY) {
  read_liberty -ignore_miss_func $liberty
}
write_verilog -noattr $::env(GATES_MODELS).raw

# a clock edge to or from X loads X wherever the next state differs from the present one
set channel [open $::env(GATES_MODELS).raw]
set text [read $channel]
close $channel
set count [regsub -all {(always @\(posedge (\w+)\)\n\s+)(\w+) <= (\w+);} $text {\1\3 <= \2 ? \4 : \3;} text]
if {$count == 0} {
  error "no clocked assignment found in the liberty models"
}

set channel [open $::env(GATES_MODELS) w]
puts -nonewline $channel $text
close $channel
file delete $::env(GATES_MODELS).raw
puts "cell models: $count clocked assignments in [regexp -all {\nmodule } $text] cells"

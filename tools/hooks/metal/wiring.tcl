# Opens, dead ends and rings by metal alone; any fault stops the stage.
set faults [check_wiring -verbose]
puts "eco: $faults wiring faults"
if {$faults > 0} { error "eco: the spliced wiring has $faults faults" }

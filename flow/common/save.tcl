# Stage result

write_db $output
puts "== $level: wrote [file tail $output] in [expr {[clock seconds] - $stage_start}] s"

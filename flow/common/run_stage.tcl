# Stage runner

# Run one stage script and turn any error into a failing exit
# A script error would otherwise leave the tool at its prompt with status 0.
if {[catch {source $::env(STAGE_SCRIPT)} message options]} {
  puts stderr [dict get $options -errorinfo]
  puts "stage [file tail $::env(STAGE_SCRIPT)]: FAIL"
  exit 1
}
exit 0

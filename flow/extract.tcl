# Extraction at one corner

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

# Scale the capacitance to the corner, as the kit's rules are nominal
set channel [open $::env(EXTRACT_SPEF)]
set text [read $channel]
close $channel
regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(EXTRACT_CAP_SCALE) PF" text
set channel [open $::env(EXTRACT_SPEF) w]
puts -nonewline $channel $text
close $channel
read_spef $::env(EXTRACT_SPEF)

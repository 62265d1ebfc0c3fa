# Repairs leave out the layout tool's own buffering against crosstalk on
# wires over the partitions, which no limit asks for. At the top it added
# 17,562 buffers at global route and overflowed the spine.
set_signoff_parts -noise_cures 0

# Repairs run at high effort, for about twice the run time, because the
# top's long wires missed setup by over 100 ps at global route at normal effort.
set_effort high

# a copy of the design between global routing's repair rounds, to go back to
proc keep_state {name} {
  save_snapshot -replace $name
}

proc restore_state {name} {
  restore_snapshot $name
}

# The top's scripts ask for 8 threads, more than the ECO runs may take, so their request is
# capped here and the script named by TOP_SCRIPT is run as it stands.
rename set_thread_count top_set_thread_count
proc set_thread_count {count} {
  top_set_thread_count [expr {min($count, 4)}]
}

source $::env(TOP_SCRIPT)

# Router lock

# Run a script while holding the lock file named by ROUTER_LOCK_FILE, or
# unlocked where it is unset. A child flock holds the lock until its input
# closes, so the lock is also released when this process dies.
proc router_locked {script} {
  if {![info exists ::env(ROUTER_LOCK_FILE)] || $::env(ROUTER_LOCK_FILE) eq ""} {
    return [uplevel 1 $script]
  }
  set path $::env(ROUTER_LOCK_FILE)
  set start [clock seconds]
  set holder [open [list | flock $path sh -c {echo locked && exec cat > /dev/null}] r+]
  if {[gets $holder line] < 0 || $line ne "locked"} {
    catch {close $holder}
    utl::error FLW 990 "router lock: could not take $path"
  }
  puts "router lock: took $path after [expr {[clock seconds] - $start}] s"
  set code [catch {uplevel 1 $script} result options]
  close $holder
  puts "router lock: released $path"
  return -options $options $result
}

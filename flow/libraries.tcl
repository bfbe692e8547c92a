# Timing libraries, read by every stage

suppress_message STA 1212
foreach lib $slow_libs {
  read_liberty $lib
}
set_thread_count $thread_count

# Procedures of the ECO records: each figure goes to the log and to the
# record, a failed check is counted, and a missing input stops the script.
set failures 0
set lines {}
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc emit {line} {
  global lines
  puts $line
  lappend lines $line
}

# A failed run removes the record file, so that no picture is drawn from a
# record of an older layout.
if {![info exists ::env(RECORD_FILE)] || $::env(RECORD_FILE) eq ""} {
  puts "FAIL: RECORD_FILE is not set"
  exit 1
}
set record_file $::env(RECORD_FILE)
proc abort {message} {
  global record_file
  puts "FAIL: $message"
  file delete -force $record_file
  exit 1
}
proc input {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    abort "$variable is not set or names no file"
  }
  return $::env($variable)
}

# DATABASES
proc load {variable} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [input $variable]
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    abort "$::env($variable) holds no design"
  }
  emit "database $::env($variable)"
  return [$chip getBlock]
}
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# RECORD FILE
# The record is written under a name of its own and renamed into place. A
# reader then sees either the whole old record or the whole new one, even
# while another make runs the script on the same reports folder.
proc write_record {} {
  global failures lines record_file
  if {$failures} {
    file delete -force $record_file
    exit 1
  }
  set partial "$record_file.[pid]"
  set channel [open $partial w]
  puts $channel [join $lines "\n"]
  close $channel
  file rename -force $partial $record_file
  puts "record written to $record_file"
}

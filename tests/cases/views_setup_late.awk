# A timing model with the setup and hold constraints of clu_valid 0.1 ns larger

/^    pin\("clu_valid"\) \{/ {
  inside = 1
}

inside && /^    \}$/ {
  inside = 0
}

inside && match($0, /values\("-?[0-9.]+"\)/) {
  value = substr($0, RSTART + 8, RLENGTH - 10)
  $0 = substr($0, 1, RSTART - 1) sprintf("values(\"%.5f\")", value + 0.1) substr($0, RSTART + RLENGTH)
}

{
  print
}

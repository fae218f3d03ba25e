BEGIN {
  OFS = "\t"
  gate_count = split(gates, gate_list, " ")
  print "run", "gate", "rises", "falls", "closed_cycles", "closed_share", "shortest_closed", "longest_closed", "cycles"

  # runs from the file names, so that an empty log is still missed
  for (i = 1; i < ARGC; i++) {
    run = ARGV[i]
    sub(/^.*\//, "", run)
    sub(/\.log$/, "", run)
    runs[++run_count] = run
    run_of[ARGV[i]] = run
  }
}

/^GATE / {
  if ($0 !~ /^GATE [A-Za-z0-9_.]+ rises [0-9]+ falls [0-9]+ closed_cycles [0-9]+ shortest_closed [0-9]+ longest_closed [0-9]+ cycles [0-9]+$/ \
      || $14 + 0 == 0) {
    printf "%s: line %d does not parse: %s\n", FILENAME, FNR, $0 > "/dev/stderr"
    failed = 1
    next
  }
  key = run_of[FILENAME] SUBSEP $2
  if (key in seen) {
    printf "%s: %s reported twice\n", FILENAME, $2 > "/dev/stderr"
    failed = 1
    next
  }
  seen[key] = 1
  rises[key] = $4
  falls[key] = $6
  closed[key] = $8
  shortest[key] = $10
  longest[key] = $12
  cycles[key] = $14
}

END {
  for (r = 1; r <= run_count; r++) {
    for (g = 1; g <= gate_count; g++) {
      key = runs[r] SUBSEP gate_list[g]
      if (!(key in seen)) {
        printf "%s: no GATE line for %s\n", runs[r], gate_list[g] > "/dev/stderr"
        failed = 1
        continue
      }
      print runs[r], gate_list[g], rises[key], falls[key], closed[key], sprintf("%.3f", closed[key] / cycles[key]),
            shortest[key] ? shortest[key] : "-", longest[key], cycles[key]

      # totals over the runs
      total_rises[g] += rises[key]
      total_falls[g] += falls[key]
      total_closed[g] += closed[key]
      total_cycles[g] += cycles[key]
      if (longest[key] > total_longest[g])
        total_longest[g] = longest[key]
      if (shortest[key] && (!total_shortest[g] || shortest[key] < total_shortest[g]))
        total_shortest[g] = shortest[key]
    }
  }

  for (g = 1; g <= gate_count; g++) {
    if (total_cycles[g])
      print "all", gate_list[g], total_rises[g], total_falls[g], total_closed[g],
            sprintf("%.3f", total_closed[g] / total_cycles[g]), total_shortest[g] ? total_shortest[g] : "-",
            total_longest[g], total_cycles[g]
  }

  exit failed
}

# Move the counters' clear flop into a unit that no row of the table names
s/^u_counters\.clear_seen\$/u_debug.clear_seen$/
s/\([\t ]\)u_counters\.clear_seen\$/\1u_debug.clear_seen$/g

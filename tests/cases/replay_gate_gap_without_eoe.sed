# Open the gap count's clock gate only while it counts, not when it loads
s/^  assign gap_step = load_eoe | (unfrozen \& ~gap_idle);$/  assign gap_step = unfrozen \& ~gap_idle;/

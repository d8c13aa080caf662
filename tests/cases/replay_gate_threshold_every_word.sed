# Open the threshold copy's clock gate at every word of an event
s/^  assign threshold_take = load_word \& ~event_started;$/  assign threshold_take = load_word;/

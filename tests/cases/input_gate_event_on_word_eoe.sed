# Enable the event number's clock gate with every end-of-event, counted or not
s/^    \.enable     (counted_eoe),$/    .enable     (word_eoe),/

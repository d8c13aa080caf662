# Enable the word register's clock gate with the end-of-event bit
s/^    \.enable     (fit_valid),$/    .enable     (fit_eoe),/

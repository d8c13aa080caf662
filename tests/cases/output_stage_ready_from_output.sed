# Raise in_ready in the cycle that the receiver takes a word from a full stage
s/assign in_ready = (count != 2'd2);/assign in_ready = (count != 2'd2) || out_ready;/

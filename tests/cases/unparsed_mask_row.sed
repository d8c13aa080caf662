# Write the skid words' flop count in letters
/^``gdr_replay\.g_skid\[\*\]\.stored``  /s/  512  /  many /

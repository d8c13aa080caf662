# Drop the skid words from the mask table
/^``gdr_replay\.g_skid\[\*\]\.stored``  /d

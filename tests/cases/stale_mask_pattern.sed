# Rename the replay register in its mask pattern
s/``u_sector\*\.u_replay\.chain_data\[\*\]``/``u_sector*.u_replay.chain_word[*]``/

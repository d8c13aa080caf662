# Break the placement keyword of one spare flop
/^ *- \(\S*[./]\)\?spare_[0-9][0-9]*_flop_0 /s/ PLACED / PLACD /

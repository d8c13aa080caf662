# Take every spare flop off its tie net, as an ECO that used them would
s/ ( \(\S*[./]\)\?spare_[0-9][0-9]*_flop_[0-9][0-9]* D )//g

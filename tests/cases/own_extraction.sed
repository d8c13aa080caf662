# State the top's own extraction in place of sign-off's
/^\* ``gdr_top``: sign-off extraction/{
N
c\
* ``gdr_top``: own extraction (rules rules.openrcx.sky130A.max.calibre at ss_100C_1v60 and\
  rules.openrcx.sky130A.min.calibre at ff_n40C_1v95) of build/gdr_top_deep/final.odb, for the\
  DEF with sha256 22b7cf442f2f.
}

/^COMPONENTS/,/^END COMPONENTS/s/^\(    - clkbuf_[^ ]*\) BUFx[0-9a-z]*_ASAP7_75t_\([LRS]*\) /\1 HB1xp67_ASAP7_75t_\2 /

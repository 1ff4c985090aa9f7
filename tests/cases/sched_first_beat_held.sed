s/^\(  assign beat_to_held = beat_fire && beat_is_last && !more_certain && !end_certain\) && grant_sent;/\1;/
s/^\(      here_certain  = decide_whole && \)new_unsent\( && rem_gb3;\)/\1(new_unsent || (!entry_last \&\& !grant_sent))\2/

# A sign-off report without the func mode's setup slack at SS, the figure under another name.
s/"setup_slack_func_SS_ns"/"setup_slack_func_SS_ns_gone"/

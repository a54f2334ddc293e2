# Applied to a corner log of the clock tree report. The macro section is cut
# out, as if the run had stopped there and been restarted, so the report must
# fail on the missing section.
/^== macros$/,/^== hold$/{/^== hold$/!d}

# NO CHANGE
# The dry run of the stage: no cell or connection changes, and the list of touched nets is empty.
set list [open $eco_touched_list w]
close $list

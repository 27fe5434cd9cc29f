# Repair settings, after global placement

# fan-out limit of design and setup repair
set max_fanout 40
# setup slack that repair aims for before the clock tree
set setup_margin 0

# Feedline row layout settings that make reads

# The row is laid out once, with release 2.1's abstract and timing views, and merged with each release's
# slice layout
ROW_LAYOUT_RELEASE := 2_1

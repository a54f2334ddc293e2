# Applied to an ATPG log. The redundant count of the coverage line gets a 1
# in front, so the classes no longer add up to the fault total.
/^coverage atpg:/s/, redundant /, redundant 1/

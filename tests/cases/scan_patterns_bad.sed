# Applied to a pattern file. The first expected bit of chain 0 in the unload
# of pattern 1 is inverted, so the testbench must find exactly one mismatch.
# The bit must be 0 or 1 in the file given, since an X is left as it is.
/^pattern 1 /,/^end$/ {
  s/^unload 0/unload ~/
  s/^unload 1/unload 0/
  s/^unload ~/unload 1/
}

# A TopMetal2 obstruction over the whole block, and one input without its gate area
/^  OBS$/a\      LAYER TopMetal2 ;\n        RECT 0 0 100 100 ;
/^  PIN rst_n$/,/^  END rst_n$/{/ANTENNAGATEAREA/d}

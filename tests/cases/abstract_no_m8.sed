# Drops the M8 straps from the supply pins of the abstract, leaving them on M9 alone.
/^  PIN V[DS][DS]$/,/^  END V[DS][DS]$/{
/^      LAYER M8 ;$/,/^      LAYER M9 ;$/{
/^      LAYER M9 ;$/!d
}
}

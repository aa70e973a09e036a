# Tool commands and the synthesis and equivalence stages

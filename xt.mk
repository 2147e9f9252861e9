# Extended-temperature revision: ECO stage, checks and proofs

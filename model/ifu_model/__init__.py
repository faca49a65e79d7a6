"""Op-level reference model of the instruction fetch and dispatch unit."""

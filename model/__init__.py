"""Reference model of the integrity-tree engine."""

"""Reference model of the Oleander-REGEN regenerative gap-filler codec."""

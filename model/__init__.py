"""Bit-accurate reference model of Mouflon-TRK."""

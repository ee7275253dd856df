"""Bit-exact model of the registration image."""

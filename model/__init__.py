"""Tannate-ACL reference model."""

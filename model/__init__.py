"""Lappet-PDAF reference model"""

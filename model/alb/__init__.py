"""MARACAS-ALB reference model"""

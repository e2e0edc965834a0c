38927567208ca79becd74cd61172949e7b76335882939f3d9e796f241cd62495  tile/final.gds
060c4e64a02a571c7c97263634201c60ee58f52a2245d76f18f827d1baa1ea3e  top_eco/final.gds
